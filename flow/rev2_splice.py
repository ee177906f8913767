#!/usr/bin/env python3
"""Put the wires of the changed nets, routed in a session of their own, into the edited DEF."""
import argparse
import re
import sys


def net_statements(lines, path):
    """Start and end line of each net statement in the NETS section, by name."""
    statements = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not inside:
            if words[:1] == ["NETS"]:
                inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            if start is not None:
                sys.exit(f"ERROR: {path}: net {name} has no end")
            return statements
        if start is None:
            if words[:1] != ["-"] or len(words) < 2:
                sys.exit(f"ERROR: {path}:{number + 1}: expected a net, read '{line.strip()}'")
            start = number
            name = words[1]
        if words and words[-1] == ";":
            statements[name] = (start, number)
            start = None
    sys.exit(f"ERROR: {path}: no NETS section")


def pins(statement):
    text = " ".join(statement)
    head = text.split("+")[0]
    return sorted(head.replace("(", " ( ").replace(")", " ) ").split()[2:])


UPPER_METALS = {"M5", "M6", "M7", "M8", "M9", "Pad"}


def elements(statement, path, name):
    """Head of a net statement (pins and attributes) and its routing elements, one string each."""
    text = " ".join(line.strip() for line in statement).rstrip()
    if not text.endswith(";"):
        sys.exit(f"ERROR: {path}: net {name} does not end with ';'")
    text = text[:-1].rstrip()
    head, routed, rest = text.partition(" + ROUTED ")
    if not routed:
        return head, []
    return head, [" ".join(part.split()) for part in re.split(r"\s+NEW\s+", rest)]


def upper(element, path, name):
    """True for an element of M5 and above, or a via whose upper metal is M5 or above."""
    words = element.split()
    if words[0] in UPPER_METALS:
        return True
    if not re.fullmatch(r"M[1-4]", words[0]):
        sys.exit(f"ERROR: {path}: net {name} has an element on an unknown layer: {element}")
    if words[-1] == ")":
        return False
    match = re.fullmatch(r"VIA(\d)(\d)(_\w+)?", words[-1])
    if not match:
        sys.exit(f"ERROR: {path}: net {name} has an element that is neither a wire nor a known via: {element}")
    return int(match.group(2)) >= 5


def joined_statement(old, new, path_old, path_new, name):
    """The routed statement of a joined net with its old elements from M5 up in place of the router's."""
    _, old_elements = elements(old, path_old, name)
    head, new_elements = elements(new, path_new, name)
    kept = [element for element in new_elements if not upper(element, path_new, name)]
    kept += [element for element in old_elements if upper(element, path_old, name)]
    kept = [element.replace(" TAPER ", " ") for element in kept]
    lines = [head, "      + ROUTED " + kept[0]] + ["      NEW " + element for element in kept[1:]]
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF of the edit, with the changed nets unrouted or with their old wires")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("changed", help="changed nets, one a line")
    parser.add_argument("joined", help="changed nets that keep their old wire from M5 up, one a line")
    parser.add_argument("output")
    parser.add_argument("--allow-none", action="store_true",
                        help="copy the edited DEF where no net is listed (the join pass on a layout with no joined net)")
    args = parser.parse_args()

    edited = open(args.edited).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = [name for name in open(args.changed).read().split() if name]
    joined = [name for name in open(args.joined).read().split() if name]
    if any(name not in changed for name in joined):
        sys.exit(f"ERROR: {args.joined} names a net that is not changed")
    if not changed and not args.allow_none:
        sys.exit("ERROR: no changed nets")
    edited_nets = net_statements(edited, args.edited)
    routed_nets = net_statements(routed, args.routed)

    replacements = {}
    for name in changed:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"ERROR: changed net {name} is missing from {args.edited if name not in edited_nets else args.routed}")
        old = edited[edited_nets[name][0]:edited_nets[name][1] + 1]
        new = routed[routed_nets[name][0]:routed_nets[name][1] + 1]
        if pins(old) != pins(new):
            sys.exit(f"ERROR: net {name} joins other pins in {args.routed}")
        # a net left with its driver alone, once its one load has moved, has no wire
        if "ROUTED" not in " ".join(new) and pins(new).count("(") > 1:
            sys.exit(f"ERROR: net {name} is not routed in {args.routed}")
        # the spacing rule served the routing session alone; the wires keep their default widths
        new = [line.replace(" + NONDEFAULTRULE eco_spacing", "") for line in new]
        if name in joined:
            new = joined_statement(old, new, args.edited, args.routed, name)
        if any("NONDEFAULTRULE" in line for line in new):
            sys.exit(f"ERROR: net {name} keeps a non-default rule in {args.routed}")
        replacements[edited_nets[name][0]] = (edited_nets[name][1], new)

    output = []
    number = 0
    while number < len(edited):
        if number in replacements:
            end, new = replacements[number]
            output.extend(new)
            number = end + 1
        else:
            output.append(edited[number])
            number += 1
    with open(args.output, "w") as out:
        out.write("\n".join(output))
    print(f"rev2_splice: {len(replacements)} nets rewired in {args.output}, {len(joined)} of them joined to their old wire")


main()
