#!/usr/bin/env python3
# ============================================================================
# frozen_toml.py
# Frozen comparison table of ECO 1 from its run
# ============================================================================

import argparse
import json


FILLER_PREFIX = "FILLER_"


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] table of the ECO level")
    parser.add_argument("--patch", required=True, help="patch description from eco_cones.py")
    parser.add_argument("--removed", required=True, help="cells that the ECO removed, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.patch) as stream:
        patch = json.load(stream)
    with open(arguments.removed) as stream:
        removed = [line.strip() for line in stream if line.strip()]
    sinks = [register["name"] for register in patch["registers"]]

    # The placement comparison passes over fill, and sign-off fails an
    # exception that matches no change, so the removed fillers are left out
    gates = [name for name in removed if not name.startswith(FILLER_PREFIX)]

    def names(values):
        return ",\n".join(f'  "{value}"' for value in values)

    with open(arguments.output, "w") as output:
        output.write(
            "# ============================================================================\n"
            "# lnk_top_eco1.frozen.toml\n"
            "# Frozen comparison of ECO 1, written by eco/eco1/frozen_toml.py\n"
            "# ============================================================================\n\n"
            "# Generated from the ECO run (make eco1-frozen). The removed cells are the\n"
            "# gates that drove only the changed registers, and the added sinks are the\n"
            "# new registers.\n"
            "[frozen]\n"
            'start  = "build/lnk_top/results/asap7/lnk_top/base/6_final.odb"\n'
            'keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]\n'
            f"except = [\n{names(gates + sinks)}\n]\n"
            'reason = "ECO 1 removes the gates that fed only the changed registers, '
            'and adds its new registers as sinks of ungated clock leaves"\n')


if __name__ == "__main__":
    main()
