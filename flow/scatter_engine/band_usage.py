#!/usr/bin/env python3
"""M7 use over each slice and north band crossings, from the top's route guides."""

import argparse
import json

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064, "M7": 0.064}


def read_guides(path, units):
    nets = {}
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in ("(", ")"):
                name = words[0]
                nets[name] = []
            elif len(words) == 5 and name:
                x0, y0, x1, y1 = (int(w) / units for w in words[:4])
                nets[name].append((words[4], x0, y0, x1, y1))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--units", type=float, default=1000.0)
    parser.add_argument("--json")
    args = parser.parse_args()

    with open(args.plan) as text:
        plan = json.load(text)
    nets = read_guides(args.guides, args.units)
    block_width = plan["budget"]["block_size_um"][0]
    block_height = plan["budget"]["block_size_um"][1]
    result = {"m7_over_slices": {}, "north_band_crossings": {}}

    # M7 over each slice: wire length inside the slice against its tracks
    for macro in plan["macros"]:
        x0, y0 = macro["x"], macro["y"]
        x1, y1 = x0 + block_width, y0 + block_height
        length = 0.0
        for boxes in nets.values():
            spans = set()
            for layer, bx0, by0, bx1, by1 in boxes:
                if layer != "M7" or bx1 <= x0 or bx0 >= x1 or by1 <= y0 or by0 >= y1:
                    continue
                spans.add((round(max(bx0, x0), 3), round(max(by0, y0), 3), round(min(bx1, x1), 3), round(min(by1, y1), 3)))
            length += sum(sy1 - sy0 for _, sy0, _, sy1 in spans)
        capacity = block_width / PITCH["M7"] * block_height
        result["m7_over_slices"][macro["role"]] = round(100 * length / capacity, 1)

    # North band: nets that cross each column boundary on each layer
    band = next(r for r in plan["regions"] if r["name"] == "north_band")
    height = band["y1"] - band["y0"]
    for region in plan["regions"]:
        if not region["name"].startswith("column_channel"):
            continue
        x = (region["x0"] + region["x1"]) / 2
        counts = {layer: 0 for layer in ("M2", "M4", "M6")}
        for boxes in nets.values():
            for layer in counts:
                if any(l == layer and bx0 < x < bx1 and by0 < band["y1"] and by1 > band["y0"]
                       for l, bx0, by0, bx1, by1 in boxes):
                    counts[layer] += 1
        tracks = {layer: int(height / PITCH[layer]) for layer in counts}
        result["north_band_crossings"][region["name"]] = {
            layer: {"nets": counts[layer], "tracks": tracks[layer],
                    "use_pct": round(100 * counts[layer] / tracks[layer], 1)}
            for layer in counts
        }

    print(json.dumps(result, indent=1))
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)


if __name__ == "__main__":
    main()
