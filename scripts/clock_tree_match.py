import argparse
import sys

from clock_tree_pick import Failure, summary


def main():
    parser = argparse.ArgumentParser(description="the flow's tree summary against the chosen try's")
    parser.add_argument("--summary", required=True, help="tag of the builder's summary line")
    parser.add_argument("try_log", help="log of the chosen try")
    parser.add_argument("flow_log", help="log of the flow's tree step")
    args = parser.parse_args()
    try:
        try_text, try_fields = summary(args.try_log, args.summary)
        flow_text, flow_fields = summary(args.flow_log, args.summary)
    except Failure as failure:
        print(f"CLOCK TREE MATCH FAIL {failure}")
        sys.exit(1)
    if try_fields != flow_fields:
        print(f"CLOCK TREE MATCH FAIL try: {try_text} | flow: {flow_text}")
        sys.exit(1)
    print(f"CLOCK TREE MATCH PASS {flow_text}")


if __name__ == "__main__":
    main()
