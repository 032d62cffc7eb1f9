#!/usr/bin/env python3
# ==============================================================================
# outline.py
# Die, core and region outlines from synthesized area
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Grid and kit figures (um)
# ------------------------------------------------------------------------------

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
SRAM_SIZE = {
    "fakeram_256x64":  (16.72, 42.00),
    "fakeram7_256x34": (8.93, 42.00),
    "fakeram7_128x64": (16.72, 21.60),
    "fakeram7_256x32": (8.36, 42.00),
}

# ------------------------------------------------------------------------------
# Floorplan settings (um)
# ------------------------------------------------------------------------------

UTILIZATION = {"lane_decoder": 0.54, "tx_engine": 0.52}
BLOCK_MARGIN = 1.08
TOP_MARGIN = 2.16
DECODER_PIN_CHANNEL = 12.0
TX_MACRO_CHANNEL = 12.0
TX_STACK = 8
MACRO_HALO = 2.16
LANE_CHANNEL = 11.88
# Rows between the core's west edge and the decoder column, for the receive
# ports' input and hold buffers next to their pins. With the decoders on the
# core edge a top input buffer could only sit in a lane channel, and its wires
# ran up to 65 um along the 2.16 um die margin (M6 shorts at u_dec2's edge in
# runs 023 and 024). The gap is a whole number of every vertical layer's pitch
# and of the site (1.728 um), and the spine gives up the same width, so the
# die and u_tx keep their places.
RX_GAP = 5.184
SPINE_MIN = 25.0
BAND_HEIGHT = 56.0
ASPECT = 1.4
LANES = 4

# Outlines are fixed at the sizes that run 021 placed and routed, so that a
# later RTL change keeps the floorplan. The dealer fix of f9bee9b made the
# transmit partition one site narrower than at RTL freeze (b027133), and the
# routed layout keeps that width.
FROZEN_DECODER_CORE_HEIGHT = 117.72
FROZEN_TX_CORE_WIDTH = 77.274


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def cell_sizes():
    """Cell sizes from the kit's LEF, which the database counts by."""
    sizes = dict(SRAM_SIZE)
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    for tag in ("L", "R", "SL"):
        text = (lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef").read_text()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def synthesized(build, level):
    text = (build / level / "1_synth.stat.json").read_text()
    stat = json.loads(text[text.index("{"):])
    module = next(iter(stat["modules"].values()))
    sizes = cell_sizes()
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    for master, count in module["num_cells_by_type"].items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master in SRAM_SIZE:
            macro_area += count * width * height
            macros += count
        else:
            cell_area += count * width * height
            cells += count
    return {
        "cells": cells,
        "cell_area": round(cell_area, 3),
        "macro_area": round(macro_area, 3),
        "macros": macros,
        "area": round(cell_area + macro_area, 3),
    }


def box(x0, y0, width, height):
    return [round(x0, 4), round(y0, 4), round(x0 + width, 4), round(y0 + height, 4)]


# ------------------------------------------------------------------------------
# Lane decoder: width from the macro row, height from area
# ------------------------------------------------------------------------------

def lane_decoder(build):
    area = synthesized(build, "lane_decoder")
    widths = [SRAM_SIZE["fakeram7_256x34"][0]] + [SRAM_SIZE["fakeram_256x64"][0]] * 5
    row_end = 0.0
    for width in widths:
        row_end = snap_up(row_end + DECODER_PIN_CHANNEL, SITE_WIDTH) + width
    core_width = snap_up(row_end, SITE_WIDTH)
    core_area = area["area"] / UTILIZATION["lane_decoder"]
    core_height = FROZEN_DECODER_CORE_HEIGHT
    margin = BLOCK_MARGIN
    return {
        "level": "lane_decoder",
        "synthesized": area,
        "utilization": UTILIZATION["lane_decoder"],
        "die": box(0, 0, core_width + 2 * margin, core_height + 2 * margin),
        "core": box(margin, margin, core_width, core_height),
        "pin_channel": DECODER_PIN_CHANNEL,
    }


# ------------------------------------------------------------------------------
# Top: decoder column west, u_tx east over the host band
# ------------------------------------------------------------------------------

def arrangement(build):
    decoder = lane_decoder(build)
    tx_area = synthesized(build, "tx_engine")
    tx_core_area = tx_area["area"] / UTILIZATION["tx_engine"]
    decoder_width = decoder["die"][2]
    decoder_height = decoder["die"][3]
    stack_height = TX_STACK * SRAM_SIZE["fakeram_256x64"][1] + 2 * MACRO_HALO

    column = LANES * (decoder_height + LANE_CHANNEL)
    core_height = snap_up(max(column, stack_height + 2 * BLOCK_MARGIN + BAND_HEIGHT), 2 * ROW_HEIGHT)
    while True:
        die_height = core_height + 2 * TOP_MARGIN
        die_width = snap_up(die_height / ASPECT, SITE_WIDTH)
        core_width = die_width - 2 * TOP_MARGIN
        tx_die_height = snap_up(core_height - BAND_HEIGHT - ROW_HEIGHT, ROW_HEIGHT)
        tx_core_height = tx_die_height - 2 * BLOCK_MARGIN
        tx_core_width = FROZEN_TX_CORE_WIDTH
        tx_die_width = tx_core_width + 2 * BLOCK_MARGIN
        spine = core_width - RX_GAP - decoder_width - tx_die_width - 2 * SITE_WIDTH
        if spine >= SPINE_MIN:
            break
        core_height = snap_up(core_height + 2 * ROW_HEIGHT, 2 * ROW_HEIGHT)

    x0 = TOP_MARGIN
    y0 = TOP_MARGIN
    top_of_core = y0 + core_height
    decoders = []
    channels = []
    for lane in range(LANES):
        channel_top = top_of_core - lane * (decoder_height + LANE_CHANNEL)
        channel = box(x0, channel_top - LANE_CHANNEL, RX_GAP + decoder_width, LANE_CHANNEL)
        origin_y = channel[1] - decoder_height
        decoders.append({
            "name": f"u_dec{lane}",
            "origin": [round(x0 + RX_GAP, 4), round(origin_y, 4)],
            "orient": "R0" if lane % 2 == 0 else "MX",
            "box": box(x0 + RX_GAP, origin_y, decoder_width, decoder_height),
        })
        channels.append(channel)
    tx_x = x0 + RX_GAP + decoder_width + spine
    # One row below and two sites inside the core edges, as place_macro moves
    # a block up and east onto the pin tracks.
    tx_y = top_of_core - ROW_HEIGHT - tx_die_height
    tx = {
        "name": "u_tx",
        "origin": [round(tx_x, 4), round(tx_y, 4)],
        "orient": "R0",
        "box": box(tx_x, tx_y, tx_die_width, tx_die_height),
    }
    band = box(tx_x, y0, core_width - (tx_x - x0), tx_y - y0)
    spine_box = box(x0 + RX_GAP + decoder_width, y0, spine, core_height)
    top = {
        "level": "arq_link",
        "synthesized": synthesized(build, "arq_link") if (build / "arq_link" / "1_synth.stat.json").exists() else None,
        "die": box(0, 0, die_width, die_height),
        "core": box(x0, y0, core_width, core_height),
        "aspect": round(die_height / die_width, 4),
        "decoders": decoders,
        "tx": tx,
        "lane_channels": channels,
        "spine": spine_box,
        "band": band,
        "lane_channel": LANE_CHANNEL,
        "rx_gap": RX_GAP,
    }
    tx_level = {
        "level": "tx_engine",
        "synthesized": tx_area,
        "utilization": UTILIZATION["tx_engine"],
        "die": box(0, 0, tx_die_width, tx_die_height),
        "core": box(BLOCK_MARGIN, BLOCK_MARGIN, tx_core_width, tx_core_height),
        "macro_channel": TX_MACRO_CHANNEL,
        "lane_pins": [[round(c[1] - tx_y, 4), round(c[3] - tx_y, 4)] for c in channels],
    }
    return decoder, tx_level, top


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "{}"
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    build = Path(args.build)
    if args.level == "lane_decoder":
        outline = lane_decoder(build)
    else:
        decoder, tx_level, top = arrangement(build)
        outline = tx_level if args.level == "tx_engine" else top
    folder = build / args.level
    (folder / "outline.json").write_text(json.dumps(outline, indent=2) + "\n")
    with open(folder / "outline.tcl", "w") as file:
        for key, value in outline.items():
            file.write(f"set outline({key}) {tcl_value(value)}\n")
    print(json.dumps({key: outline[key] for key in ("die", "core")}))


if __name__ == "__main__":
    sys.exit(main())
