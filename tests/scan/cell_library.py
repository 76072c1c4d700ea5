#!/usr/bin/env python3
# ============================================================================
# cell_library.py      Run-time copy of the kit's cell models
# ============================================================================

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]

THRESHOLDS = ["R", "L", "SL", "S"]

# Flop outputs of the form "buf (QN, int_fwire_IQN);"
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((Q|QN), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", type=pathlib.Path, help="folder of the kit's stdcell models")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--flop-delay", default="0.01", help="ns on every flop output")
    args = parser.parse_args()

    text = []
    for name in KIT_FILES:
        path = args.kit / name
        if not path.is_file():
            sys.exit(f"cell_library: {path} is missing")
        text.append(path.read_text())
    source = "\n".join(text)

    # Zero-delay shift races between flops whose clocks pass through
    # different numbers of gates, so every flop output gets a small delay.
    source, flops = FLOP_OUTPUT.subn(rf"\1buf #{args.flop_delay} (\2, \3);", source)
    if flops < 20:
        sys.exit(f"cell_library: only {flops} flop outputs found, the kit's models have changed")

    # The kit ships RVT models only; the other thresholds share their logic.
    variants = []
    for threshold in THRESHOLDS:
        variants.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", source))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(variants))
    print(f"cell_library: {flops} flop outputs delayed, {len(THRESHOLDS)} thresholds, {args.output}")


if __name__ == "__main__":
    main()
