#!/usr/bin/env python3
"""Cases for the insertion-delay item of check_targets.py: the item passes at or under the
specification's target, fails over it, and stops on a missing or unreadable input."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_targets  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "targets"


def run(spec, reports):
    entries = [f"{name}={CASES / report}" for name, report in reports]
    return check_targets.insertion_items(str(CASES / spec), entries)


def verdicts(items):
    return {name: ok for name, _, ok in items}


def main():
    failures = []

    def expect(label, got, wanted):
        status = "PASS" if got == wanted else "FAIL"
        print(f"{status} {label}: {got}")
        if got != wanted:
            failures.append(label)

    def expect_stop(label, spec, reports):
        try:
            items = run(spec, reports)
        except (check_targets.InputError, OSError) as error:
            print(f"PASS {label}: stops with {error}")
            return
        print(f"FAIL {label}: gave {items} where it should stop")
        failures.append(label)

    expect("targets read from the table", check_targets.spec_insertion_targets(str(CASES / "spec.rst")),
           {"part_a": 290.0, "part_b": 200.0})
    expect("both under their targets", verdicts(run("spec.rst", [("part_a", "part_a.rpt"), ("part_b", "part_b.rpt")])),
           {"part_a": True, "part_b": True})
    expect("one over its target", verdicts(run("spec.rst", [("part_a", "part_a.rpt"), ("part_b", "part_b_late.rpt")])),
           {"part_a": True, "part_b": False})
    expect("not measured before routing", verdicts(run("spec.rst", [])), {"part_a": None, "part_b": None})
    expect_stop("a partition of the table not measured", "spec.rst", [("part_a", "part_a.rpt")])
    expect_stop("a report of another partition", "spec.rst", [("part_a", "part_a.rpt"), ("part_b", "part_b.rpt"), ("part_c", "part_c.rpt")])
    expect_stop("a report named for the wrong partition", "spec.rst", [("part_a", "part_b.rpt"), ("part_b", "part_b.rpt")])
    expect_stop("a report at the fast corner", "spec.rst", [("part_a", "part_a.rpt"), ("part_b", "part_b_fast.rpt")])
    expect_stop("a report without its figure", "spec.rst", [("part_a", "part_a.rpt"), ("part_b", "part_b_no_figure.rpt")])
    expect_stop("an unreadable report line", "spec.rst", [("part_a", "part_a.rpt"), ("part_b", "part_b_unparsed.rpt")])
    expect_stop("a missing report", "spec.rst", [("part_a", "part_a.rpt"), ("part_b", "absent.rpt")])
    expect_stop("a section without its table", "spec_no_table.rst", [])
    expect_stop("an unreadable target", "spec_bad_row.rst", [])
    expect_stop("a missing specification", "absent.rst", [])

    print(f"targets test: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
