# Power scripts on bad inputs

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BREAKDOWN = ROOT / "scripts" / "power_breakdown.py"
COMPARE = ROOT / "scripts" / "power_compare.py"
REFERENCE = ROOT / "doc" / "power_r22.txt"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


def run(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True)


def write(path, text):
    path.write_text(text)
    return path


# Comparison of two breakdowns

def test_compare_same_breakdown():
    result = run(COMPARE, REFERENCE, REFERENCE)
    assert result.returncode == 0, result.stderr
    assert "all kinds" in result.stdout and "+0.000" in result.stdout


def test_compare_missing_section(tmp_path):
    text = REFERENCE.read_text()
    cut = write(tmp_path / "cut.txt", text[: text.index("By unit and kind")])
    result = run(COMPARE, REFERENCE, cut)
    assert result.returncode == 1
    assert "no section 'By unit and kind'" in result.stderr


def test_compare_renamed_unit(tmp_path):
    text = REFERENCE.read_text().replace("u_rx_framer  ", "u_rx_frame   ")
    renamed = write(tmp_path / "renamed.txt", text)
    result = run(COMPARE, REFERENCE, renamed)
    assert result.returncode == 1
    assert "different units" in result.stderr


def test_compare_unreadable_number(tmp_path):
    lines = REFERENCE.read_text().splitlines(keepends=True)
    start = lines.index("By unit and kind\n")
    row = next(number for number in range(start, len(lines)) if lines[number].startswith("u_config_regs"))
    lines[row] = lines[row].replace("0.327", "0.3x7")
    broken = write(tmp_path / "broken.txt", "".join(lines))
    result = run(COMPARE, REFERENCE, broken)
    assert result.returncode == 1
    assert "is not a number" in result.stderr


# Power table of the breakdown

def breakdown(tmp_path, table):
    instances = write(tmp_path / "instances.tsv", table)
    activity = write(tmp_path / "activity.tcl", 'set "::so::activity(clk)" {2e+08 0.5}\n')
    netlist = write(tmp_path / "final.v", "module top ();\nendmodule\n")
    return run(BREAKDOWN, "--instances", instances, "--activity", activity, "--netlist", netlist)


def test_breakdown_negative_switching(tmp_path):
    result = breakdown(tmp_path, HEADER + "u1\tsg13g2_buf_1\t1e-06\t-1e-07\t1e-09\t9.01e-07\n")
    assert result.returncode != 0
    assert "switching or leakage is negative" in result.stderr


def test_breakdown_total_mismatch(tmp_path):
    result = breakdown(tmp_path, HEADER + "u1\tsg13g2_buf_1\t1e-06\t1e-07\t1e-09\t2e-06\n")
    assert result.returncode != 0
    assert "total_w differs" in result.stderr


def test_breakdown_wrong_header(tmp_path):
    result = breakdown(tmp_path, "instance\tcell\ttotal_w\n")
    assert result.returncode != 0
    assert "header is" in result.stderr
