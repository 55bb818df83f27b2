#!/usr/bin/env python3
# Hand-off SPEF copy

import argparse
import hashlib
import json
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--key", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Check that sign-off extracted this very database
# Sign-off keeps its parasitics until its next run, so after a rebuild of the
# level they belong to the previous layout. The flow's own SPEF sits next to
# the database and is always current.
flow_spef = os.path.dirname(os.path.abspath(args.spef)) == os.path.dirname(os.path.abspath(args.odb))
if not flow_spef:
    digest = hashlib.sha256()
    with open(args.odb, "rb") as odb:
        for block in iter(lambda: odb.read(1 << 20), b""):
            digest.update(block)
    try:
        with open(args.report) as report:
            recorded = json.load(report)["inputs"].get(args.key)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"handoff: cannot read {args.report}: {error}")
    if recorded != digest.hexdigest():
        sys.exit(f"handoff: {args.spef} was extracted from another {args.key} than {args.odb}; "
                 "run sign-off again or set the SPEF variable to the flow's 8_final.spef")
    print(f"handoff: {args.spef} is sign-off's extraction of {args.odb}")
else:
    print(f"handoff: {args.spef} is the flow's extraction")

# Copy
os.makedirs(os.path.dirname(args.out), exist_ok=True)
shutil.copyfile(args.spef, args.out)
print(f"handoff: wrote {args.out}")
