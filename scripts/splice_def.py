#!/usr/bin/env python3
# ============================================================================
# splice_def.py : put rerouted nets into a patched DEF
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="DEF with the new connections, changed nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

ENTRY = re.compile(r"\n    - (\S+) (.*?;)(?=\n)", re.S)


def fail(message):
    sys.exit(f"splice_def: {message}")


def sections(text, path):
    try:
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS")
    except ValueError:
        fail(f"{path} has no NETS section")
    return start, end


def entries(text, start, end):
    body = text[start:end]
    found = {}
    for match in ENTRY.finditer(body):
        found[match.group(1)] = (match.start(), match.end(), match.group(2))
    return found


def connections(entry):
    return entry.split("+ ROUTED")[0].split("+ USE")[0].strip()


with open(args.patched) as file:
    patched = file.read()
with open(args.routed) as file:
    routed = file.read()
with open(args.nets) as file:
    changed = [line.strip() for line in file if line.strip()]


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# The via definitions must agree, since the new routes may name them
def vias(text):
    match = re.search(r"\nVIAS \d+ ;.*?\nEND VIAS", text, re.S)
    return match.group(0) if match else ""


if vias(patched) != vias(routed):
    fail("the routing session's VIAS section differs from the patched DEF's")


# No cell may come or go in the routing session, antenna cells included
def components(text):
    match = re.search(r"\nCOMPONENTS \d+ ;.*?\nEND COMPONENTS", text, re.S)
    return match.group(0) if match else ""


if components(patched) != components(routed):
    fail("the routing session changed the COMPONENTS section")

patched_start, patched_end = sections(patched, args.patched)
routed_start, routed_end = sections(routed, args.routed)
patched_entries = entries(patched, patched_start, patched_end)
routed_entries = entries(routed, routed_start, routed_end)

replacements = []
for name in changed:
    key = name if name in patched_entries else escaped(name)
    if key not in patched_entries:
        fail(f"changed net {name} is not in {args.patched}")
    if key not in routed_entries:
        fail(f"changed net {name} is not in {args.routed}")
    begin, end, old = patched_entries[key]
    new = routed_entries[key][2]
    if connections(old) != connections(new):
        fail(f"net {name} has other connections in the routing session")
    if "+ ROUTED" in old:
        fail(f"net {name} is still routed in {args.patched}")
    pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", connections(new))
    if "+ ROUTED" not in new and len(pins) > 1:
        fail(f"net {name} of {len(pins)} pins was not routed")
    replacements.append((begin, end, f"\n    - {key} {new}"))

# Entries are replaced from the end, so that earlier offsets hold
body = patched[patched_start:patched_end]
for begin, end, text in sorted(replacements, reverse=True):
    body = body[:begin] + text + body[end:]

with open(args.out, "w") as file:
    file.write(patched[:patched_start] + body + patched[patched_end:])
print(f"splice_def: {len(replacements)} nets rerouted into {args.out}")
