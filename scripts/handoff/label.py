#!/usr/bin/env python3
"""Copy of a text view whose first line says what generated it."""

import argparse
import shutil

COMMENTS = {"#": ("# ", ""), "/*": ("/* ", " */"), "//": ("// ", "")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--comment", choices=sorted(COMMENTS), required=True)
    parser.add_argument("--text", required=True, help="the first line, without comment marks")
    args = parser.parse_args()

    # The writer's own version line gives way to ours.
    opening, closing = COMMENTS[args.comment]
    with open(args.source, "rb") as source, open(args.target, "wb") as target:
        target.write(f"{opening}{args.text}{closing}\n".encode())
        first = source.readline()
        if b"generated-by:" not in first:
            target.write(first)
        shutil.copyfileobj(source, target, 1 << 20)


if __name__ == "__main__":
    main()
