#!/usr/bin/env python3
# Crowded south strip case

import argparse

DBU = 1000
MARGIN = 1080
ROW_HEIGHT = 270
SITE = 54
STRIP_ROWS = 10
LANE_WIDTH = 277560
LANE_HEIGHT = 158760
CHANNEL = 10800
CELL = "BUFx2_ASAP7_75t_R"
CELL_PITCH = 540
CELLS_PER_ROW = 20
NETS = 200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()

    # Two lanes over a strip of ten rows, so that every horizontal wire west of lane 1 runs in it
    lane_y = MARGIN + STRIP_ROWS * ROW_HEIGHT
    lane1_x = MARGIN + LANE_WIDTH + CHANNEL
    die_width = lane1_x + LANE_WIDTH + MARGIN
    die_height = lane_y + LANE_HEIGHT + MARGIN
    sites = (die_width - 2 * MARGIN) // SITE

    lines = [
        "# Written by scripts/crowded_strip.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN tmc_top ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;",
        "",
    ]
    for row in range(STRIP_ROWS):
        orientation = "N" if row % 2 == 0 else "FS"
        y = MARGIN + row * ROW_HEIGHT
        lines.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {y} {orientation} DO {sites} BY 1 STEP {SITE} 0 ;")
    lines.append("")

    # Sources at the west end of the strip and loads under lane 1
    components = [
        f"- u_lane0 tmc_lane + FIXED ( {MARGIN} {lane_y} ) N ;",
        f"- u_lane1 tmc_lane + FIXED ( {lane1_x} {lane_y} ) N ;",
    ]
    for side, x0 in (("west", 2 * MARGIN), ("east", lane1_x + 10 * MARGIN)):
        for k in range(NETS):
            row = k // CELLS_PER_ROW
            x = x0 + (k % CELLS_PER_ROW) * CELL_PITCH
            y = MARGIN + row * ROW_HEIGHT
            orientation = "N" if row % 2 == 0 else "FS"
            components.append(f"- {side}_{k} {CELL} + PLACED ( {x} {y} ) {orientation} ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines.extend(components)
    lines.append("END COMPONENTS")
    lines.append("")

    lines.append(f"NETS {NETS} ;")
    for k in range(NETS):
        lines.append(f"- strip[{k}] ( west_{k} Y ) ( east_{k} A ) ;")
    lines.append("END NETS")
    lines.append("")
    lines.append("END DESIGN")

    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
