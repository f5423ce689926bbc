#!/usr/bin/env python3
import argparse
import json
import re
import sys

UPPER_LAYERS = {"M6", "M7", "M8", "M9", "Pad"}


class SpliceError(Exception):
    pass


# PATCH
def write_patch(patch_path, output_path):
    with open(patch_path) as stream:
        patch = json.load(stream)
    unknown = set(patch) - {"gates", "reconnect", "changed_points", "groups", "summary"}
    if unknown:
        raise SpliceError(f"unknown patch keys: {sorted(unknown)}")
    lines = []
    names = set()
    for gate in patch.get("gates", []):
        missing = {"name", "cell", "inputs", "output"} - set(gate)
        if missing:
            raise SpliceError(f"gate {gate.get('name', '?')} lacks {sorted(missing)}")
        if gate["name"] in names:
            raise SpliceError(f"gate {gate['name']} is listed twice")
        names.add(gate["name"])
        words = ["gate", gate["name"], gate["cell"], gate["output"]]
        for pin, net in sorted(gate["inputs"].items()):
            words += [pin, net]
        lines.append(words)
    for change in patch.get("reconnect", []):
        missing = {"instance", "pin", "from", "to"} - set(change)
        if missing:
            raise SpliceError(f"reconnection of {change.get('instance', '?')} lacks {sorted(missing)}")
        lines.append(["reconnect", change["instance"], change["pin"], change["from"], change["to"]])
    for words in lines:
        if any(not word or " " in word for word in words):
            raise SpliceError(f"a name is empty or holds a space: {words}")
    with open(output_path, "w") as stream:
        for words in lines:
            stream.write(" ".join(words) + "\n")
    print(f"patch: {len(patch.get('gates', []))} gates, {len(patch.get('reconnect', []))} reconnections")


# DEF SECTIONS
def read_def(path):
    """Split a DEF into the text before NETS, the net entries by name, in order, and the text after."""
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end or end.start() < start.end():
        raise SpliceError(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    entries = re.split(r"(?m)^(?=    - )", body)
    if entries[0]:
        raise SpliceError(f"{path}: text before the first net: {entries[0][:80]!r}")
    nets = {}
    for entry in entries[1:]:
        if not entry.rstrip().endswith(";"):
            raise SpliceError(f"{path}: net entry not closed: {entry[:80]!r}")
        name = entry.split()[1]
        if name in nets:
            raise SpliceError(f"{path}: net {name} is written twice")
        nets[name] = entry
    if len(nets) != int(start.group(1)):
        raise SpliceError(f"{path}: NETS counts {start.group(1)} but holds {len(nets)}")
    return text[:start.start()], nets, text[end.start():]


# WIRING STATEMENTS
WIRING = re.compile(r"\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def wiring(entry):
    """The head of a net entry and its wiring as (status, statement) pairs, one statement a shape."""
    parts = WIRING.split(entry)
    head = parts[0]
    result = []
    for status, text in zip(parts[1::2], parts[2::2]):
        text = re.sub(r"\s*;\s*$", "", text)
        if "+" in text:
            raise SpliceError(f"net {entry.split()[1]}: can't read what follows its wiring")
        for part in re.split(r"\s+NEW\s+", text):
            words = part.split()
            if not words or not re.fullmatch(r"M\d|Pad", words[0]):
                raise SpliceError(f"net {entry.split()[1]}: can't read {part[:80]!r}")
            result.append((status, " ".join(words)))
    if len(parts) == 1:
        head = re.sub(r"\s*;\s*$", "", head)
    return head, result


def statements(entry):
    return [statement for _, statement in wiring(entry)[1]]


# A shape is on the held masks if it lies on M6 or above, or is a via whose top layer is M6 or above.
def upper(statement):
    words = statement.split()
    if words[-1] == ")":
        return words[0] in UPPER_LAYERS
    via = re.fullmatch(r"(?i)via(\d)_?(\d)\w*", words[-1])
    if not via:
        raise SpliceError(f"can't tell the layers of the via in {statement!r}")
    return int(via.group(2)) >= 6


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def fixed_text(entry):
    if re.search(r"\+ (?:FIXED|COVER|NOSHIELD) ", entry):
        raise SpliceError(f"net {entry.split()[1]} has wiring that is not ROUTED")
    return entry.replace("\n      + ROUTED ", "\n      + FIXED ", 1)


def write_entry(head, groups):
    text = head
    for status, group in groups:
        if group:
            text += f"\n      + {status} " + "\n      NEW ".join(group)
    return text + " ;\n"


def read_changed(path):
    changed = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 3 or words[1] not in {"new", "existing", "tie"} or words[2] not in {"upper", "lower"}:
                raise SpliceError(f"can't read the changed net line: {line.rstrip()}")
            changed[words[0]] = (words[1], words[2])
    if not changed:
        raise SpliceError("the list of changed nets is empty")
    return changed


def write_def(path, head, order, nets, tail):
    with open(path, "w") as stream:
        stream.write(head)
        stream.write(f"NETS {len(order)} ;\n")
        for name in order:
            stream.write(nets[name])
        stream.write(tail)


# HELD LAYOUT
# For the scratch route every unchanged net's wiring is FIXED, and so is the wiring of a changed net on M6 and
# above. The router then moves neither: ROUTED neighbours made way for the new branches, and those moves would
# be lost in the splice.
def hold(patched_path, changed_path, output_path):
    head, nets, tail = read_def(patched_path)
    changed = read_changed(changed_path)
    missing = set(changed) - set(nets)
    if missing:
        raise SpliceError(f"changed nets missing from the patched layout: {sorted(missing)}")
    held = {}
    fixed = 0
    for name, entry in nets.items():
        if name not in changed:
            held[name] = fixed_text(entry)
            fixed += held[name] != entry
            continue
        net_head, shapes = wiring(entry)
        groups = [("FIXED", [s for _, s in shapes if upper(s)]), ("ROUTED", [s for _, s in shapes if not upper(s)])]
        held[name] = write_entry(net_head, groups) if shapes else entry
    write_def(output_path, head, list(nets), held, tail)
    print(f"hold: {fixed} nets fixed, {len(changed)} changed nets left to route")


# SPLICE
# The release's text stays as it is for every net that the patch does not change. A changed net takes its
# pins and wiring from the routed scratch layout as one ROUTED group, once its wiring on M6 and above is found
# equal to the release's. Every held net must come back from the scratch route with the release's shapes.
def splice(release_path, routed_path, changed_path, output_path):
    head, release_nets, tail = read_def(release_path)
    _, routed_nets, _ = read_def(routed_path)
    changed = read_changed(changed_path)

    faults = []
    layers = {}
    spliced = {}
    for name, (kind, _) in changed.items():
        if name not in routed_nets:
            faults.append(f"{name}: not in the routed layout")
            continue
        net_head, shapes = wiring(routed_nets[name])
        new = [statement for _, statement in shapes]
        old = statements(release_nets[name]) if name in release_nets else []
        if (kind == "new") == (name in release_nets):
            faults.append(f"{name}: listed as a {kind} net")
        if sorted(s for s in new if upper(s)) != sorted(s for s in old if upper(s)):
            faults.append(f"{name}: wiring on M6 or above differs from the release")
        for statement in set(new) - set(old):
            words = statement.split()
            layers.setdefault(words[-1] if words[-1].startswith("VIA") else words[0], set()).add(name)
        spliced[name] = write_entry(net_head, [("ROUTED", new)])
    for name in set(routed_nets) - set(release_nets) - set(changed):
        faults.append(f"{name}: new in the routed layout but not listed as changed")
    for name in set(release_nets) - set(routed_nets):
        faults.append(f"{name}: missing from the routed layout")
    # With the upper layers blocked, the router writes patch rectangles on some held nets, a few of them twice,
    # although the release's shapes of those nets are clean. The splice keeps the release's text of every held
    # net, so these patches are left out; any other change to a held net is a fault.
    moved = 0
    patched = 0
    for name in set(release_nets) & set(routed_nets) - set(changed):
        if pins(release_nets[name]) != pins(routed_nets[name]):
            faults.append(f"{name}: pins changed but not listed as changed")
            continue
        old = set(statements(release_nets[name]))
        new = set(statements(routed_nets[name]))
        if fixed_text(release_nets[name]) == routed_nets[name] or old == new:
            continue
        if old <= new and all(" RECT " in statement for statement in new - old):
            patched += 1
            continue
        moved += 1
        if moved <= 10:
            faults.append(f"{name}: held net has other wiring after the scratch route")
    if moved > 10:
        faults.append(f"{moved} held nets in all have other wiring after the scratch route")
    if faults:
        raise SpliceError("\n".join(faults))

    nets = dict(release_nets)
    nets.update(spliced)
    # New nets follow the release's nets in the routed layout's order, so that unchanged text keeps its place.
    order = list(release_nets) + [name for name in routed_nets if name not in release_nets]
    write_def(output_path, head, order, nets, tail)
    kinds = {kind: sum(1 for value, _ in changed.values() if value == kind) for kind in ("new", "existing", "tie")}
    print(f"splice: {len(changed)} changed nets spliced ({kinds['new']} new, {kinds['existing']} existing, "
          f"{kinds['tie']} tie), {len(order) - len(changed)} kept from the release, {patched} of them without "
          f"the router's patch rectangles")
    for layer in sorted(layers):
        print(f"splice: new shapes on {layer} in {len(layers[layer])} nets")


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO: patch lines and the splice of changed nets.")
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch", help="write the patch as lines for the router")
    patch.add_argument("patch")
    patch.add_argument("output")
    held = commands.add_parser("hold", help="fix every wire that the scratch route must keep")
    held.add_argument("--patched", required=True)
    held.add_argument("--changed", required=True)
    held.add_argument("--output", required=True)
    join = commands.add_parser("splice", help="splice the changed nets into a copy of the release DEF")
    join.add_argument("--release", required=True)
    join.add_argument("--routed", required=True)
    join.add_argument("--changed", required=True)
    join.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        if args.command == "patch":
            write_patch(args.patch, args.output)
        elif args.command == "hold":
            hold(args.patched, args.changed, args.output)
        else:
            splice(args.release, args.routed, args.changed, args.output)
    except (SpliceError, OSError, ValueError, KeyError) as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
