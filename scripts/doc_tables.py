"""Compares generated reStructuredText tables with the same tables in a document.

Every table directive of the generated file must stand in the document under the same title, line for
line. A table that is missing, differs or was generated empty fails the comparison. With --update the
document's tables are replaced by the generated ones first, each where it stands.
"""
import argparse
import difflib
import re
import sys
from pathlib import Path

DIRECTIVE = re.compile(r"^\.\. (?:csv-table|list-table|table):: (.+?)\s*$")


def tables(text):
    """Each table directive's lines and line range by title, from the directive to its last indented line."""
    found = {}
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        directive = DIRECTIVE.match(lines[index])
        if not directive:
            index += 1
            continue
        end = index + 1
        while end < len(lines) and (not lines[end].strip() or lines[end].startswith("   ")):
            end += 1
        while end > index + 1 and not lines[end - 1].strip():
            end -= 1
        title = directive.group(1)
        found.setdefault(title, []).append(([line.rstrip() for line in lines[index:end]], index, end))
        index = end
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generated", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--update", action="store_true", help="write the generated tables into the document")
    arguments = parser.parse_args()
    try:
        generated = tables(Path(arguments.generated).read_text())
        text = Path(arguments.doc).read_text()
        if arguments.update:
            lines = text.splitlines()
            for title, blocks in generated.items():
                for _, start, end in reversed(tables("\n".join(lines)).get(title, [])):
                    lines[start:end] = blocks[0][0]
            Path(arguments.doc).write_text("\n".join(lines) + "\n")
            text = Path(arguments.doc).read_text()
        document = tables(text)
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    if not generated:
        failures.append(f"{arguments.generated} holds no tables")
    for title, blocks in generated.items():
        block = blocks[0][0]
        if not any(line.startswith("   ") and not line.lstrip().startswith(":") for line in block[1:]):
            failures.append(f"table '{title}' was generated with no rows")
        if title not in document:
            failures.append(f"{arguments.doc} has no table '{title}'")
            continue
        if len(document[title]) > 1:
            failures.append(f"{arguments.doc} has {len(document[title])} tables '{title}'")
        if document[title][0][0] != block:
            failures.append(f"table '{title}' differs")
            sys.stdout.writelines(line + "\n" for line in difflib.unified_diff(
                block, document[title][0][0], "generated", arguments.doc, lineterm="", n=0))
    for failure in failures:
        print(f"miss {failure}")
    print(f"DOC TABLES {'FAIL' if failures else 'PASS'}: {len(generated)} tables compared with {arguments.doc}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
