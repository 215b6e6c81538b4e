#!/usr/bin/env python3
"""Digest of a synthesized netlist without its comments and attributes."""
import argparse
import hashlib
import re
import sys


def normalize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return " ".join(text.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--expect", help="file whose first word is the expected digest")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"netlist_digest: FAIL cannot read {args.netlist}: {error}")
        return 2
    if "module" not in text or "endmodule" not in text:
        print(f"netlist_digest: FAIL {args.netlist} holds no module")
        return 2
    digest = hashlib.sha256(normalize(text).encode()).hexdigest()
    if not args.expect:
        print(digest)
        return 0

    with open(args.expect) as expect:
        words = expect.read().split()
    if not words or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
        print(f"netlist_digest: FAIL no digest in {args.expect}")
        return 2
    if digest != words[0]:
        print(f"netlist_digest: FAIL {args.netlist} is {digest}, the reference is {words[0]}")
        return 1
    print(f"netlist_digest: PASS {args.netlist} equals the reference {digest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
