"""Reads the flat timing summaries of every mode and corner and fails on a miss or a missing one."""
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
FIGURES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "crossing_setup_wns_ps",
           "crossing_hold_wns_ps", "output_hold_wns_ps"]
CHECKED = ["setup_wns_ps", "hold_wns_ps", "output_hold_wns_ps"]


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip()
    return values


def main():
    folder = Path(sys.argv[1])
    failures = []
    print(" ".join(["mode", "corner"] + FIGURES))
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.summary"
            if not path.exists():
                failures.append(f"{mode} {corner}: no summary")
                continue
            values = read_summary(path)
            row = [values.get(name, "") for name in FIGURES]
            print(" ".join([mode, corner] + row))
            for name in CHECKED:
                value = values.get(name, "")
                if value == "":
                    failures.append(f"{mode} {corner}: no {name}")
                elif float(value) < 0:
                    failures.append(f"{mode} {corner}: {name} {value}")
    for failure in failures:
        print(f"miss {failure}")
    print("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
