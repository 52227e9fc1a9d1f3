#!/usr/bin/env python3
"""Writes a copy of a level's sign-off configuration that runs the kit's extra DRC rules on a copy of
its GDS, with a longer patience, for a run of its own (make extra-drc-LEVEL)."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--config", required=True, help="the level's configuration, signoff/LEVEL.toml")
parser.add_argument("--gds", required=True, help="the copy of the GDS that the run reads")
parser.add_argument("--patience", type=int, default=5)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"extra drc config: {message} in {args.config}")


text = open(args.config).read()
if re.search(r"^patience\s*=", text, re.M):
    fail("patience is set already")

# the level's own GDS in [files], not a macro's
files = re.search(r"^\[files\]\n(.*?)(?=^\[|\Z)", text, re.S | re.M)
if not files:
    fail("no [files] table")
own = f'gds = "build/{args.level}/final.gds"'
body, count = re.subn(rf"^{re.escape(own)}$", f'gds = "{args.gds}"', files.group(1), flags=re.M)
if count != 1:
    fail(f"no line {own} in [files]")
text = text[:files.start(1)] + body + text[files.end(1):]

for pattern, replacement in ((r"^extra_rules = false$", "extra_rules = true"),
                             (r'^(design = "[^"]+")$', rf"\1\npatience = {args.patience}")):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        fail(f"no line matching {pattern}")
open(args.out, "w").write(text)
print(f"extra drc config: {args.out} from {args.config}, extra rules on {args.gds}, patience {args.patience}")
