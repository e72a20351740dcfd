#!/usr/bin/env python3
"""Hand-off views of ilkn_bridge: corner order of the timing views, supply pins and M7 bands of the abstract."""

import argparse
import re
import sys

CORNER_ORDER = ["ss", "tt", "ff"]


def timing_groups(text, pin):
    start = text.find('pin("%s")' % pin)
    if start < 0:
        return None
    end = text.find("\n    pin(", start + 1)
    body = text[start:end if end > 0 else len(text)]
    return re.split(r"\n\s*timing\(\)\s*\{", body)[1:]


def late_clock_to_output(text, pin, clock):
    """Largest late rising-edge delay from the clock to an output pin, in ps."""
    groups = timing_groups(text, pin)
    if groups is None:
        raise ValueError("no pin %s" % pin)
    delays = []
    for group in groups:
        if 'related_pin : "%s"' % clock not in group or "rising_edge" not in group:
            continue
        # The groups with an sdf_cond hold the early times
        if "sdf_cond" in group:
            continue
        for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^;]*)\);", group):
            delays += [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table)]
    if not delays:
        raise ValueError("no late clock-to-output from %s at %s" % (clock, pin))
    return max(delays)


def forwarded_outputs(sdc_text, clock):
    ports = []
    for line in sdc_text.splitlines():
        if line.startswith("set_output_delay") and "-max" in line and "{%s}" % clock in line:
            for group in re.findall(r"get_ports \{([^}]*)\}", line):
                ports += group.split()
    return ports


def check_libs(libs, sdc_text, clock, failures):
    outputs = forwarded_outputs(sdc_text, clock)
    if not outputs:
        failures.append("no output timed by %s in the constraints" % clock)
        return
    probes = [outputs[0], outputs[len(outputs) // 2], outputs[-1]]
    texts = {corner: open(path).read() for corner, path in libs.items()}
    for pin in probes:
        delays = {}
        for corner in CORNER_ORDER:
            if corner not in texts:
                continue
            try:
                delays[corner] = late_clock_to_output(texts[corner], pin, "clk_core")
            except ValueError as error:
                failures.append("%s view: %s" % (corner, error))
        line = "  ".join("%s %.1f" % (corner, delay) for corner, delay in delays.items())
        print("clock-to-output %-24s %s ps" % (pin, line))
        ordered = [delays[corner] for corner in CORNER_ORDER if corner in delays]
        for slower, faster in zip(ordered, ordered[1:]):
            if not faster < 0.95 * slower:
                failures.append("%s: a faster view is not faster (%s)" % (pin, line))
                break


def lef_layers(lef_text):
    """Rectangles by layer, for each PIN and for OBS."""
    shapes = {}
    section = None
    layer = None
    for line in lef_text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = words[1]
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section and layer:
            box = [float(value) for value in words[1:5]]
            shapes.setdefault((section, layer), []).append(box)
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
    return shapes


def read_bands(report_path):
    bands = []
    for line in open(report_path):
        match = re.match(r"\s*\d+\s+([0-9.]+)\s+([0-9.]+)\s*$", line)
        if match:
            bands.append((float(match.group(1)), float(match.group(2))))
    return bands


def covered(boxes, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def check_lef(lef_path, bands, failures):
    text = open(lef_path).read()
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    if not size:
        failures.append("abstract has no SIZE")
        return
    height = float(size.group(2))
    shapes = lef_layers(text)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = re.search(r"PIN %s\b(.*?)END %s" % (net, net), text, re.S)
        straps = shapes.get((net, "M7"), [])
        if not pin or "USE %s" % use not in pin.group(1) or not straps:
            failures.append("abstract has no %s supply pin on M7" % net)
            continue
        # Straps stop short of the M7 signal pins at the north and south edges
        full = [box for box in straps if box[3] - box[1] >= 0.99 * height]
        print("supply pin %s: %d M7 straps, %d over the height" % (net, len(straps), len(full)))
        if len(full) != len(straps):
            failures.append("%s has M7 straps that do not cross the block" % net)
    if not bands:
        failures.append("no reserved M7 bands in the floorplan report")
        return
    obstructions = shapes.get(("OBS", "M7"), [])
    open_bands = 0
    for left, right in bands:
        near = [box for box in obstructions if box[2] >= left and box[0] <= right]
        xs = [left + (right - left) * step / 4 for step in range(5)]
        ys = [height * step / 400 for step in range(401)]
        if not all(covered(near, x, y) for x in xs for y in ys):
            open_bands += 1
    print("reserved M7 bands: %d, covered by obstructions: %d" % (len(bands), len(bands) - open_bands))
    if open_bands:
        failures.append("%d reserved M7 bands are not obstructions in the abstract" % open_bands)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--bands", required=True, help="floorplan report of the M7 reservation")
    parser.add_argument("--clock", default="clk_port_out")
    args = parser.parse_args()

    failures = []
    libs = dict(entry.split("=", 1) for entry in args.lib)
    if len(libs) < 2:
        failures.append("fewer than two corners given")
    check_libs(libs, open(args.sdc).read(), args.clock, failures)
    check_lef(args.lef, read_bands(args.bands), failures)

    for failure in failures:
        print("FAIL " + failure)
    print("views: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
