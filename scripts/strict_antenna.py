#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    args = parser.parse_args()

    deck_dir = Path(args.pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = deck_dir / "antenna.drc"
    try:
        text = source.read_text()
    except OSError as error:
        sys.exit(f"strict_antenna: cannot read the kit's antenna deck: {error}")

    # EDITS
    # The copy runs from the build folder, so the rule values are looked up
    # beside the kit's deck. A diode counts for a layer's ratio only when the
    # net joined up to that layer reaches it, so the global diode flag is
    # cleared and every gate is held to the Ant.b and Ant.d limits.
    edits = [
        ("script_dir = File.expand_path(File.dirname(__FILE__))",
         f"script_dir = '{deck_dir.resolve()}'"),
        ("{ var => eval(layer.to_s) }",
         '{ "d" => diode, var => eval(layer.to_s) }'),
        ("\"put('#{ratio_name}', area(#{var}) / area)\"",
         "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
        ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
         "\"put('has_diode', 0)\""),
    ]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"strict_antenna: found {count} times, expected once: {old}")
        text = text.replace(old, new)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"strict_antenna: wrote {args.output}")


if __name__ == "__main__":
    main()
