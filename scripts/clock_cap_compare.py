#!/usr/bin/env python3
"""Total capacitance of the top's clock nets in two SPEF files.

Usage: clock_cap_compare.py ESTIMATE.spef EXTRACTED.spef

Sums the *D_NET total capacitance of the clock nets of lpm_top, by group,
in a global-route estimate and in an extraction of the same database, and
prints each group's totals and their ratio. The groups are the feeds of the
tile clock pins (the trunks to the tiles, their delay chains and drivers)
and the register tree (every other clock net). A clock net is known by the
names that the tree stage and the flow's clock tree synthesis give it.
A missing file, an unparsed *D_NET line or an empty group stops the script
with an error.
"""
import re
import sys

CLOCK = re.compile(r"^(clknet_|clkbuf_|clock_root_delay_|tile_clock_trunk|register_port_|u_tile_\d+_clock_driver)|_clk$")
TILE_FEED = re.compile(r"^(tile_clock_trunk|u_tile_\d+_clock_driver)|_clock_driver_delay_|^tile_clock_")


def totals(path):
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"clock_cap_compare: {error}")
    nets = {}
    names = {}
    in_map = False
    scale = None
    with stream:
        for line in stream:
            # Capacitance is given in fF; the file's *C_UNIT sets its own.
            if line.startswith("*C_UNIT"):
                fields = line.split()
                units = {"FF": 1.0, "PF": 1e3}
                if len(fields) != 3 or fields[2].upper() not in units:
                    sys.exit(f"clock_cap_compare: unparsed unit line in {path}: {line.strip()}")
                scale = float(fields[1]) * units[fields[2].upper()]
                continue
            # A name map (*NAME_MAP, entries "*index name") gives the names
            # that *D_NET lines then refer to by index.
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line[1:2].isdigit():
                    in_map = False
                elif line.strip():
                    fields = line.split()
                    if len(fields) != 2:
                        sys.exit(f"clock_cap_compare: unparsed name map line in {path}: {line.strip()}")
                    names[fields[0]] = fields[1]
                    continue
                else:
                    continue
            if not line.startswith("*D_NET"):
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"clock_cap_compare: unparsed line in {path}: {line.strip()}")
            name = names.get(fields[1], fields[1]).replace("\\", "")
            if scale is None:
                sys.exit(f"clock_cap_compare: no *C_UNIT before the nets in {path}")
            try:
                nets[name] = float(fields[2]) * scale
            except ValueError:
                sys.exit(f"clock_cap_compare: unparsed capacitance in {path}: {line.strip()}")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, extracted = (totals(path) for path in sys.argv[1:])
    groups = {"tile feeds": [0, 0.0, 0.0], "register tree": [0, 0.0, 0.0]}
    for name, cap in estimate.items():
        if not CLOCK.search(name) or name not in extracted:
            continue
        group = groups["tile feeds" if TILE_FEED.search(name) else "register tree"]
        group[0] += 1
        group[1] += cap
        group[2] += extracted[name]
    print("group\tnets\testimate_fF\textracted_fF\tratio")
    for name, (count, est, ext) in groups.items():
        if count == 0 or est <= 0.0:
            sys.exit(f"clock_cap_compare: no clock nets in group '{name}'")
        print(f"{name}\t{count}\t{est:.1f}\t{ext:.1f}\t{ext / est:.3f}")


if __name__ == "__main__":
    main()
