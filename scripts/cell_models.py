#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description="kit cell models for every threshold voltage flavor")
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("--skip", nargs="*", default=[], help="modules that the project models itself")
    args = parser.parse_args()

    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    text = ""
    try:
        for name in KIT_FILES:
            with open(os.path.join(folder, name)) as model:
                text += model.read() + "\n"
    except OSError as error:
        print(f"FAIL cell_models: {error}")
        return 1

    # Flop outputs get 10 ps of delay. Without it, a flop behind a clock gate or a clock buffer, which sees
    # its edge a few zero-delay steps later, would sample the new value of the flop that drives it.
    text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", text, flags=re.MULTILINE)

    # The kit ships RVT models only. LVT and SLVT cells have the same function under another suffix.
    output = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text) for flavor in FLAVORS]
    for module in args.skip:
        skipped = r"^module " + re.escape(module) + r"\b.*?^endmodule\b"
        output = [re.sub(skipped, "", part, flags=re.MULTILINE | re.DOTALL) for part in output]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as models:
        models.write("\n".join(output))

    count = len(re.findall(r"^module ", output[0], re.MULTILINE))
    print(f"cell_models: {count} cells in {len(FLAVORS)} flavors from {folder} into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
