import argparse
import re
import sys
from decimal import Decimal

TRIAL = re.compile(r"TRIAL build \S+ shift (?P<shift>-?\d+) moved (?P<moved>\d+) spares_out (?P<spares>\d+) "
                   r"mean_ps (?P<mean>-?\d+\.\d) min_ps (?P<low>-?\d+\.\d) max_ps (?P<high>-?\d+\.\d)(?: |$)")
FIELD = re.compile(r"(?P<label>[A-Za-z][A-Za-z ]*?) (?P<value>-?\d+(?:\.\d+)?(?: - -?\d+(?:\.\d+)?)?) "
                   r"(?P<unit>[A-Za-z]+)")
# The summary line is comma-separated fields of a label, a value or range and a unit. Its tag comes
# from the caller.
QUANTITIES = ("latency", "skew", "slew", "wire")


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as log:
            return log.read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")


def summary(path, tag):
    marker = f"{tag}]"
    found = [line.split(marker, 1)[1].strip() for line in read_lines(path) if marker in line]
    if not found:
        raise Failure(f"{path}: no {tag} summary")
    if len(found) > 1:
        raise Failure(f"{path}: {len(found)} {tag} summaries, one expected")
    text = found[0]
    fields = []
    for part in text.split(","):
        match = FIELD.fullmatch(part.strip())
        if not match:
            raise Failure(f"{path}: unparsed {tag} field '{part.strip()}'")
        fields.append((match["label"].lower(), match["value"], match["unit"]))
    for quantity in QUANTITIES:
        holders = [field for field in fields if quantity in field[0].split()]
        if len(holders) != 1:
            raise Failure(f"{path}: {tag} summary has {len(holders)} {quantity} fields, one expected: {text}")
    return text, fields


def trial(path):
    found = [TRIAL.match(line) for line in read_lines(path) if line.startswith("TRIAL build")]
    if len(found) != 1 or found[0] is None:
        raise Failure(f"{path}: {len(found)} trial lines, one parsed line expected")
    match = found[0]
    if (match["shift"], match["moved"], match["spares"]) != ("0", "0", "0"):
        raise Failure(f"{path}: the try moved or removed cells ({match.group(0).strip()})")
    return Decimal(match["mean"]), match["low"], match["high"]


def pick(tries, tag, out):
    rows = []
    for entry in tries:
        aim, _, path = entry.partition("=")
        if not aim.isdigit() or not path:
            raise Failure(f"try '{entry}' is not AIM=LOG")
        mean, low, high = trial(path)
        text, _ = summary(path, tag)
        rows.append((int(aim), mean, low, high, path, text))
    if len({row[0] for row in rows}) != len(rows):
        raise Failure("an aim is given twice")
    # Lowest mean, lower aim on a tie
    chosen = min(rows, key=lambda row: (row[1], row[0]))
    with open(out, "w") as report:
        report.write("aim_ps mean_ps min_ps max_ps\n")
        for aim, mean, low, high, _, _ in sorted(rows):
            report.write(f"{aim} {mean} {low} {high}\n")
        report.write(f"chosen_aim_ps {chosen[0]}\n")
        report.write(f"chosen_log {chosen[4]}\n")
        report.write(f"chosen_summary {chosen[5]}\n")
    means = ", ".join(f"{aim} {mean}" for aim, mean, *_ in sorted(rows))
    print(f"CLOCK TREE PICK {chosen[0]} mean_ps {chosen[1]} of {means}")


def chosen(path):
    found = [line.split()[1:] for line in read_lines(path) if line.startswith("chosen_aim_ps")]
    if len(found) != 1 or len(found[0]) != 1 or not found[0][0].isdigit():
        raise Failure(f"{path}: no single chosen aim")
    print(found[0][0])


def main():
    parser = argparse.ArgumentParser(description="pick the tree step's slew aim from its tries")
    parser.add_argument("--summary", help="tag of the builder's summary line")
    parser.add_argument("--out", help="pick report to write")
    parser.add_argument("--chosen", help="pick report to read the chosen aim from")
    parser.add_argument("tries", nargs="*", help="AIM=LOG of each try")
    args = parser.parse_args()
    try:
        if args.chosen:
            chosen(args.chosen)
        elif args.summary and args.out and args.tries:
            pick(args.tries, args.summary, args.out)
        else:
            raise Failure("give --chosen REPORT, or --summary TAG --out REPORT and the tries")
    except Failure as failure:
        print(f"CLOCK TREE PICK FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
