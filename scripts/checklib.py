"""Shared steps of the layout checks."""

import time
from pathlib import Path


class Failure(Exception):
    """A figure past its limit, or one that could not be measured."""


class Report:
    """Lines of one check, printed as they come and kept for its summary file."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.lines = []

    def line(self, text):
        print(f"  {text}")
        self.lines.append(text)

    def write(self, out, verdict):
        out.mkdir(parents=True, exist_ok=True)
        text = "\n".join([self.title, *self.lines, verdict]) + "\n"
        (out / f"{self.name}.txt").write_text(text)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} not found")
    return path


def run(rules, names, inputs, out):
    """Run the named rules, each writing its summary; give the names that failed."""
    failed = []
    for name in names:
        title, rule = rules[name]
        report = Report(name, title)
        start = time.monotonic()
        print(f"{name}: {title}")
        try:
            message = rule(inputs, report)
            verdict = f"PASS {name}: {message}"
        except Failure as failure:
            verdict = f"FAIL {name}: {failure}"
            failed.append((name, str(failure)))
        print(verdict)
        print(f"  {name} took {time.monotonic() - start:.1f} s")
        report.write(Path(out), verdict)
    return failed


def run_cases(rules, folder, make_inputs, out):
    """Run each bad input, which must fail its rule with the expected words."""
    wrong = 0
    cases = sorted(path for path in Path(folder).iterdir() if path.is_dir())
    if not cases:
        raise SystemExit(f"no cases in {folder}")
    for case in cases:
        rule = (case / "rule").read_text().strip()
        expect = (case / "expect").read_text().strip()
        print(f"case {case.name}, rule {rule}, expecting '{expect}'")
        failed = dict(run(rules, [rule], make_inputs(case), Path(out) / case.name))
        if rule not in failed:
            print(f"WRONG: case {case.name} passed rule {rule}")
            wrong += 1
        elif expect not in failed[rule]:
            print(f"WRONG: case {case.name} failed rule {rule} for another reason")
            wrong += 1
    print(f"{len(cases) - wrong} of {len(cases)} bad inputs failed as they should")
    return wrong == 0
