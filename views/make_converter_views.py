#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_converter_views.py     Converter abstract and pin netlist
# ------------------------------------------------------------------

import argparse
from pathlib import Path

WIDTH = 720.0
HEIGHT = 360.0

# Signal pins
SIGNAL_LAYER = "Metal2"
SIGNAL_SPACING = 0.21
PIN_WIDTH = 0.30
PIN_DEPTH = 1.00
TRACK = 0.48
BIT_PITCH = 6 * TRACK

# Supply pins
SUPPLY_LAYER = "TopMetal1"
SUPPLY_SPACING = 1.64
SUPPLY_DEPTH = 10.0
SUPPLY_PINS = [
    ("VSS", 100.0),
    ("VDDA", 180.0),
    ("VDDA", 500.0),
    ("VSS", 580.0),
]
SUPPLY_WIDTH = 40.0

OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Sample groups on the north edge, west to east, in the order of the partitions
SAMPLE_GROUPS = [
    (72.0, range(12, 24)),
    (216.0, range(24, 36)),
    (504.0, range(36, 48)),
    (648.0, range(48, 60)),
]
REFERENCE_CENTER = 360.0
CLOCK_GAP = 2 * BIT_PITCH

# Analog pairs on the south edge, beat 0 (reference) in the middle
BEAT_ORDER = [1, 2, 0, 3, 4]
BEAT_CENTERS = [312.0, 336.0, 360.0, 384.0, 408.0]


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def signal_rect(center, north):
    left = center - PIN_WIDTH / 2
    right = center + PIN_WIDTH / 2
    if north:
        return (left, HEIGHT - PIN_DEPTH, right, HEIGHT)
    return (left, 0.0, right, PIN_DEPTH)


def plan_pins():
    pins = []

    # North edge
    for center, bits in SAMPLE_GROUPS:
        first = center - (len(bits) - 1) * BIT_PITCH / 2
        for offset, bit in enumerate(bits):
            x = first + offset * BIT_PITCH
            pins.append((f"sample_data[{bit}]", "OUTPUT", "SIGNAL", SIGNAL_LAYER, signal_rect(x, True)))
    for bit in range(12):
        if bit < 6:
            x = REFERENCE_CENTER - CLOCK_GAP - (5 - bit) * BIT_PITCH
        else:
            x = REFERENCE_CENTER + CLOCK_GAP + (bit - 6) * BIT_PITCH
        pins.append((f"sample_data[{bit}]", "OUTPUT", "SIGNAL", SIGNAL_LAYER, signal_rect(x, True)))
    pins.append(("clk", "INPUT", "CLOCK", SIGNAL_LAYER, signal_rect(REFERENCE_CENTER, True)))

    # South edge
    for beat, center in zip(BEAT_ORDER, BEAT_CENTERS):
        pins.append((f"beat_p[{beat}]", "INPUT", "ANALOG", SIGNAL_LAYER, signal_rect(center - BIT_PITCH / 2, False)))
        pins.append((f"beat_n[{beat}]", "INPUT", "ANALOG", SIGNAL_LAYER, signal_rect(center + BIT_PITCH / 2, False)))
    for name, left in SUPPLY_PINS:
        use = "POWER" if name == "VDDA" else "GROUND"
        pins.append((name, "INOUT", use, SUPPLY_LAYER, (left, 0.0, left + SUPPLY_WIDTH, SUPPLY_DEPTH)))

    return pins


def band_obstruction(rects, bottom, top, spacing):
    """Rectangles that fill a band across the macro, kept clear of the pins in it."""
    clear = sorted((rect[0] - spacing, rect[2] + spacing) for rect in rects)
    pieces = []
    x = 0.0
    for left, right in clear:
        if left > x:
            pieces.append((x, bottom, left, top))
        x = max(x, right)
    if x < WIDTH:
        pieces.append((x, bottom, WIDTH, top))
    return pieces


def plan_obstructions(pins):
    obstructions = {layer: [(0.0, 0.0, WIDTH, HEIGHT)] for layer in OBSTRUCTED_LAYERS}

    signal = [pin[4] for pin in pins if pin[3] == SIGNAL_LAYER]
    north = [rect for rect in signal if rect[3] == HEIGHT]
    south = [rect for rect in signal if rect[1] == 0.0]
    low = PIN_DEPTH + SIGNAL_SPACING
    high = HEIGHT - PIN_DEPTH - SIGNAL_SPACING
    obstructions[SIGNAL_LAYER] = (
        band_obstruction(south, 0.0, low, SIGNAL_SPACING)
        + [(0.0, low, WIDTH, high)]
        + band_obstruction(north, high, HEIGHT, SIGNAL_SPACING)
    )

    supply = [pin[4] for pin in pins if pin[3] == SUPPLY_LAYER]
    edge = SUPPLY_DEPTH + SUPPLY_SPACING
    obstructions[SUPPLY_LAYER] = (
        band_obstruction(supply, 0.0, edge, SUPPLY_SPACING)
        + [(0.0, edge, WIDTH, HEIGHT)]
    )
    return obstructions


def pin_order():
    names = ["clk"] + [f"sample_data[{bit}]" for bit in range(60)]
    names += [f"beat_p[{bit}]" for bit in range(5)] + [f"beat_n[{bit}]" for bit in range(5)]
    return names + ["VDDA", "VSS"]


def write_lef(pins, obstructions, path):
    by_name = {}
    for name, direction, use, layer, rect in pins:
        by_name.setdefault(name, []).append((direction, use, layer, rect))

    lines = [
        "# ------------------------------------------------------------------",
        "# beat_converter.lef          Converter abstract, from make_converter_views.py",
        "# ------------------------------------------------------------------",
        "",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO beat_converter",
        "  CLASS BLOCK ;",
        "  FOREIGN beat_converter 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {fmt(WIDTH)} BY {fmt(HEIGHT)} ;",
    ]
    for name in pin_order():
        ports = by_name[name]
        direction, use = ports[0][0], ports[0][1]
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        if direction == "INPUT":
            lines += [
                "    ANTENNAMODEL OXIDE1 ;",
                f"    ANTENNAGATEAREA 0.32 LAYER {SIGNAL_LAYER} ;",
            ]
        elif direction == "OUTPUT":
            lines.append(f"    ANTENNADIFFAREA 1.41 LAYER {SIGNAL_LAYER} ;")
        for _, _, layer, rect in ports:
            lines += [
                "    PORT",
                f"      LAYER {layer} ;",
                "        RECT " + " ".join(fmt(value) for value in rect) + " ;",
                "    END",
            ]
        lines.append(f"  END {name}")

    lines.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        for rect in obstructions[layer]:
            lines.append("      RECT " + " ".join(fmt(value) for value in rect) + " ;")
    lines += ["  END", "END beat_converter", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_netlist(path):
    ports = pin_order()
    lines = [
        "* ------------------------------------------------------------------",
        "* beat_converter.cdl          Converter pins, from make_converter_views.py",
        "* ------------------------------------------------------------------",
        "",
        ".SUBCKT beat_converter",
    ]
    for start in range(0, len(ports), 6):
        lines.append("+ " + " ".join(ports[start:start + 6]))
    lines += [".ENDS beat_converter", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the converter's LEF and pin netlist.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    arguments = parser.parse_args()

    pins = plan_pins()
    write_lef(pins, plan_obstructions(pins), arguments.out / "beat_converter.lef")
    write_netlist(arguments.out / "beat_converter.cdl")


if __name__ == "__main__":
    main()
