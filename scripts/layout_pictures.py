#!/usr/bin/env python3
# Layout pictures for the documents

import argparse
import sys
from pathlib import Path

from PIL import Image

# Width in pixels of each picture, and where the flow leaves it under the build folder
WIDTHS = {"rtf_partition": 480, "rtf_top": 900, "spares_rtf_partition": 480, "spares_rtf_top": 900}
SOURCES = {
    "spares_rtf_partition": "rtf_partition/reports/6_final.spares.png",
    "spares_rtf_top": "rtf_top/reports/6_final.spares.png",
}


def main():
    parser = argparse.ArgumentParser(description="Shrink each level's final layout picture for the documents")
    parser.add_argument("--build", default="build", help="build folder with each level's final picture")
    parser.add_argument("--out", default="doc/images", help="folder for LEVEL.png")
    args = parser.parse_args()

    for level, width in WIDTHS.items():
        source = Path(args.build) / SOURCES.get(level, f"{level}/reports/6_final.png")
        if not source.is_file():
            print(f"layout pictures: {source} is missing", file=sys.stderr)
            return 1

        # Shrink to the width, keeping the aspect ratio, and keep 64 colours
        with Image.open(source) as picture:
            height = round(picture.height * width / picture.width)
            small = picture.convert("RGB").resize((width, height), Image.LANCZOS).quantize(colors=64)
        target = Path(args.out) / f"{level}.png"
        small.save(target, optimize=True)
        print(f"layout pictures: {source} to {target}, {width} x {height}, {target.stat().st_size // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
