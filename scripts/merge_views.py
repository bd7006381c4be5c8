#!/usr/bin/env python3
"""Add a clock's arcs from one Liberty timing view of a block to another.

The lane's func view holds scan_mode at 0, so it has no arcs from scan_clk,
and its shift view has only those. The top times both modes from one view,
so the shift view's scan_clk arcs are copied into the func view, pin by pin,
with their table templates renamed. The result is a generated file.
"""

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    index = start
    in_string = False
    while depth:
        if index >= len(text):
            raise ValueError("unbalanced braces")
        char = text[index]
        if char == '"':
            in_string = not in_string
        elif not in_string:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
        index += 1
    return index


def pin_groups(text):
    """Each pin group as name -> (start of its body, index of its closing brace)."""
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text):
        end = group_end(text, match.end())
        pins[match.group(1)] = (match.end(), end - 1)
    return pins


def timing_groups(body):
    """Each timing() group of a pin body as (related pin or None, text)."""
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        end = group_end(body, match.end())
        text = body[match.start():end]
        related = re.search(r'related_pin\s*:\s*"?([^";]+?)"?\s*;', text)
        groups.append((related.group(1) if related else None, text))
    return groups


def templates(text):
    """Library-level template groups as name -> text."""
    found = {}
    for match in re.finditer(r"\b(\w+_template)\s*\(\s*(\w+)\s*\)\s*\{", text):
        end = group_end(text, match.end())
        found[match.group(2)] = (match.group(1), text[match.start():end])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="view that keeps all of its own arcs")
    parser.add_argument("--extra", required=True, help="view whose clock arcs are added")
    parser.add_argument("--clock", required=True, help="clock pin whose arcs are added")
    parser.add_argument("--library", required=True, help="library name of the result")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    extra = open(args.extra).read()
    prefix = args.clock + "_"

    # Rename the extra view's templates
    extra_templates = templates(extra)
    base_templates = templates(base)
    if not extra_templates or not base_templates:
        sys.exit(f"merge_views: no table templates found in {args.extra} or {args.base}")
    rename = {name: prefix + name for name in extra_templates}
    clash = [new for new in rename.values() if new in base_templates]
    if clash:
        sys.exit(f"merge_views: template names already in {args.base}: {clash[:3]}")

    def renamed(text):
        return re.sub(r"\(\s*(\w+)\s*\)", lambda m: f"({rename.get(m.group(1), m.group(1))})", text)

    # Pick the clock's arcs of each pin, and every timing group of the clock pin
    extra_pins = pin_groups(extra)
    if args.clock not in extra_pins:
        sys.exit(f"merge_views: {args.extra} has no pin {args.clock}")
    additions = {}
    for name, (start, end) in extra_pins.items():
        chosen = [text for related, text in timing_groups(extra[start:end])
                  if related == args.clock or name == args.clock]
        if chosen:
            additions[name] = chosen
    clock_arcs = sum(len(groups) for groups in additions.values())
    if clock_arcs == 0 or len(additions) < 2:
        sys.exit(f"merge_views: {args.extra} has no arcs of {args.clock} beyond its own pin")

    # Insert them into the base view, last pin first so that indices hold
    base_pins = pin_groups(base)
    missing = sorted(set(additions) - set(base_pins))
    if missing:
        sys.exit(f"merge_views: pins of {args.extra} missing in {args.base}: {missing[:5]}")
    clash = [name for name in additions
             if any(related == args.clock for related, _ in timing_groups(base[slice(*base_pins[name])]))]
    if clash:
        sys.exit(f"merge_views: {args.base} already has arcs of {args.clock} on {clash[:3]}")
    merged = base
    for name in sorted(additions, key=lambda pin: base_pins[pin][1], reverse=True):
        start, end = base_pins[name]
        body = "".join("  " + renamed(text) + "\n" for text in additions[name])
        merged = merged[:end] + body + "    " + merged[end:]
        if name == args.clock and not re.search(r"\bclock\s*:\s*true", merged[start:end]):
            merged = merged[:start] + "\n      clock : true;" + merged[start:]

    # Add the renamed templates after the base view's last one
    last_end = max(base.index(text) + len(text) for _, text in base_templates.values())
    header = "".join("\n  " + renamed(text) for _, text in extra_templates.values())
    merged = merged[:last_end] + header + merged[last_end:]

    # Name the library
    merged, count = re.subn(r"\blibrary\s*\(\s*[^)]+\)", f"library ({args.library})", merged, count=1)
    if count != 1:
        sys.exit(f"merge_views: no library group in {args.base}")
    note = (f"/* Generated by scripts/merge_views.py from {args.base} and the {args.clock} arcs "
            f"of {args.extra}; do not edit. */\n")
    with open(args.out, "w") as out:
        out.write(note + merged)
    print(f"merge_views: {clock_arcs} timing groups of {args.clock} on {len(additions)} pins added, "
          f"{len(extra_templates)} templates, written to {args.out}")


if __name__ == "__main__":
    main()
