#!/usr/bin/env python3
# ==================================================================
# cell_models.py
# Kit cell models for every threshold flavour
# ==================================================================

import argparse
import pathlib
import re
import sys

# The kit ships RVT models only. The other flavours share their function,
# so their modules are copies under the flavour's suffix.
FLAVOURS = ("L", "SL", "SRAM")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Gather the kit's cell models")
    parser.add_argument("model_dir", help="the kit's verilog/stdcell folder")
    parser.add_argument("output")
    args = parser.parse_args()

    # dff.v redefines cells of the SEQ file for another simulator
    sources = sorted(pathlib.Path(args.model_dir).glob("asap7sc7p5t_*.v"))
    sources.append(pathlib.Path(args.model_dir) / "empty.v")
    if len(sources) < 6 or not all(path.exists() for path in sources):
        print(f"cell_models: kit models missing in {args.model_dir}", file=sys.stderr)
        return 1

    parts = []
    copies = 0
    for path in sources:
        text = path.read_text()
        parts.append(f"// {path.name}\n{text}\n")
        for flavour in FLAVOURS:
            for match in MODULE.finditer(text):
                body = match.group(0)
                renamed = body.replace(f"{match.group(1)}_ASAP7_75t_R",
                                       f"{match.group(1)}_ASAP7_75t_{flavour}", 1)
                parts.append(renamed + "\n")
                copies += 1

    pathlib.Path(args.output).write_text("".join(parts))
    print(f"cell_models: {len(sources)} files, {copies} flavour copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
