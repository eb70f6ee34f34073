import argparse
import re
import sys
from pathlib import Path

COMBINATIONAL = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
PHYSICAL = "empty.v"
THRESHOLDS = ("R", "L", "SL")

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(\([^;]*\))?\s*;(.*?)^endmodule", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*$", re.M | re.S)

# The kit's flops and latches are UDPs that update in the active region, so a flop behind
# a clock gate can sample its neighbour's new value in a zero-delay run. These bodies use
# nonblocking updates instead and keep the cell functions.
SEQUENTIAL_BODIES = [
    (r"SDFH", "  output reg QN;\n  input D, SE, SI, CLK;\n"
              "  always @(posedge CLK) QN <= SE ? ~SI : ~D;\n"),
    (r"SDFL", "  output reg QN;\n  input D, SE, SI, CLK;\n"
              "  always @(negedge CLK) QN <= SE ? ~SI : ~D;\n"),
    (r"DFFASRHQN", "  output reg QN;\n  input D, RESETN, SETN, CLK;\n"
                   "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                   "    if (!RESETN) QN <= 1'b1;\n"
                   "    else if (!SETN) QN <= 1'b0;\n"
                   "    else QN <= ~D;\n"),
    (r"DFFHQN", "  output reg QN;\n  input D, CLK;\n  always @(posedge CLK) QN <= ~D;\n"),
    (r"DFFLQN", "  output reg QN;\n  input D, CLK;\n  always @(negedge CLK) QN <= ~D;\n"),
    (r"DFFHQ", "  output reg Q;\n  input D, CLK;\n  always @(posedge CLK) Q <= D;\n"),
    (r"DFFLQ", "  output reg Q;\n  input D, CLK;\n  always @(negedge CLK) Q <= D;\n"),
    (r"DHL", "  output reg Q;\n  input D, CLK;\n  always @* if (CLK) Q <= D;\n"),
    (r"DLL", "  output reg Q;\n  input D, CLK;\n  always @* if (!CLK) Q <= D;\n"),
    (r"ICG", "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
             "  always @* if (!CLK) enable <= ENA | SE;\n"
             "  assign GCLK = CLK & enable;\n"),
]


def sequential_body(name):
    for prefix, body in SEQUENTIAL_BODIES:
        if re.match(prefix + r"x\d", name):
            return body
    raise SystemExit(f"cells: no sequential model for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="directory of the kit's standard-cell Verilog")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = Path(args.kit)

    modules = []
    for name in COMBINATIONAL + [SEQUENTIAL, PHYSICAL]:
        found = list(MODULE.finditer((kit / name).read_text()))
        if not found:
            raise SystemExit(f"cells: no cell found in {kit / name}")
        for match in found:
            cell, ports, body = match.groups()
            if name == SEQUENTIAL:
                body = "\n" + sequential_body(cell)
            modules.append((cell, ports, SPECIFY.sub("", body)))

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for threshold in THRESHOLDS:
            for name, ports, body in modules:
                handle.write(f"\nmodule {name}_ASAP7_75t_{threshold} {ports or ''};{body}endmodule\n")
    print(f"cells: {len(modules)} cells in {len(THRESHOLDS)} thresholds written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
