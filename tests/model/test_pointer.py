"""Pointer interpreter tests"""

from model import pointer as vtp


def run(words, start=None):
    interpreter = vtp.Interpreter()
    if start is not None:
        interpreter.state = vtp.NORM
        interpreter.pointer = start
    return interpreter, [interpreter.evaluate(word) for word in words]


def events(results):
    return [result.event for result in results]


def test_word_bits():
    assert vtp.word(0) == 0x6C00
    assert vtp.new_data_word(103) == 0x9C67
    assert vtp.increment_word(0) == 0x6C00 | 0b1010101010
    assert vtp.decrement_word(0) == 0x6C00 | 0b0101010101
    assert vtp.split(vtp.word(77)) == (0b0110, 0b11, 77)


def test_acquire_on_three_equal_words():
    interpreter, results = run([vtp.word(40)] * 4)
    assert events(results) == [vtp.CANDIDATE, vtp.CANDIDATE, vtp.NEW_POINTER_THREE, vtp.STEADY]
    assert results[2].realign
    assert interpreter.state == vtp.NORM and interpreter.pointer == 40


def test_interrupted_candidate_starts_again():
    words = [vtp.word(40), vtp.word(40), vtp.word(41), vtp.word(40), vtp.word(40)]
    interpreter, results = run(words)
    assert interpreter.state == vtp.LOP
    assert results[-1].event == vtp.CANDIDATE


def test_new_data_flag_is_taken_at_once_with_one_bit_error():
    for ndf in (0b1001, 0b1011, 0b1101, 0b0001, 0b1000):
        interpreter, results = run([vtp.word(12, ndf=ndf)], start=80)
        assert results[0].event == vtp.NEW_POINTER_NDF and results[0].realign
        assert interpreter.pointer == 12


def test_new_data_flag_with_two_bit_errors_is_not_taken():
    interpreter, results = run([vtp.word(12, ndf=0b1111)], start=80)
    assert results[0].event == vtp.INVALID
    assert interpreter.pointer == 80


def test_normal_flag_with_one_bit_error_keeps_the_pointer():
    for ndf in (0b0111, 0b0100, 0b1110, 0b0010):
        _, results = run([vtp.word(30, ndf=ndf)], start=30)
        assert results[0].event == vtp.STEADY


def test_increment_and_decrement_with_bit_errors():
    _, results = run([vtp.increment_word(30) ^ 0x001], start=30)
    assert results[0].event == vtp.INCREMENT and results[0].pointer == 31
    _, results = run([vtp.increment_word(30) ^ 0x005], start=30)
    assert results[0].event == vtp.INCREMENT
    _, results = run([vtp.decrement_word(30) ^ 0x0A0], start=30)
    assert results[0].event == vtp.DECREMENT and results[0].pointer == 29
    _, results = run([vtp.word(30) ^ 0x3F0], start=30)
    assert results[0].event == vtp.INVALID


def test_justification_wraps():
    _, results = run([vtp.increment_word(103)], start=103)
    assert results[0].pointer == 0
    _, results = run([vtp.decrement_word(0)], start=0)
    assert results[0].pointer == 103


def test_eighth_invalid_word_enters_lop():
    interpreter, results = run([vtp.word(30, size=0b10)] * 8, start=30)
    assert events(results) == [vtp.INVALID] * 7 + [vtp.ENTER_LOP]
    assert interpreter.state == vtp.LOP


def test_seven_invalid_words_then_a_good_one_keep_norm():
    words = [vtp.word(30, size=0b01)] * 7 + [vtp.word(30)] + [vtp.word(30, size=0b01)] * 7
    interpreter, results = run(words, start=30)
    assert interpreter.state == vtp.NORM
    assert results[7].event == vtp.STEADY


def test_unrepeated_new_values_count_towards_lop():
    words = [vtp.word(20), vtp.word(21)] * 4
    interpreter, results = run(words, start=12)
    assert results[-1].event == vtp.ENTER_LOP
    assert interpreter.state == vtp.LOP


def test_third_all_ones_word_enters_ais():
    interpreter, results = run([vtp.AIS_WORD] * 4, start=30)
    assert events(results) == [vtp.AIS_WORD_SEEN, vtp.AIS_WORD_SEEN, vtp.ENTER_AIS, vtp.AIS_WORD_SEEN]
    assert interpreter.state == vtp.AIS


def test_two_all_ones_words_keep_norm():
    interpreter, _ = run([vtp.AIS_WORD, vtp.AIS_WORD, vtp.word(30), vtp.AIS_WORD], start=30)
    assert interpreter.state == vtp.NORM


def test_recovery_from_ais():
    interpreter, results = run([vtp.AIS_WORD] * 3 + [vtp.word(30)] * 3, start=30)
    assert results[-1].event == vtp.NEW_POINTER_THREE
    assert interpreter.state == vtp.NORM
    interpreter, results = run([vtp.AIS_WORD] * 3 + [vtp.new_data_word(5)], start=30)
    assert results[-1].event == vtp.NEW_POINTER_NDF and interpreter.pointer == 5


def test_invalid_words_do_not_leave_ais():
    interpreter, results = run([vtp.AIS_WORD] * 3 + [vtp.word(200)] * 9, start=30)
    assert interpreter.state == vtp.AIS
    assert set(events(results[3:])) == {vtp.IGNORED}


def test_enabled_flag_with_invalid_offset_is_invalid():
    _, results = run([vtp.new_data_word(104)], start=30)
    assert results[0].event == vtp.INVALID
