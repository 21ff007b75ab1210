#!/usr/bin/env python3
"""Kit cell models for a zero-delay Icarus simulation"""

import os
import re
import sys
from pathlib import Path

MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

# Clock to output of every sequential cell, in ns. The clock tree has no delay in
# this simulation, so a flop whose clock passes more buffers or a gate than its
# neighbour's would otherwise see that neighbour's new value.
CLOCK_TO_OUTPUT_NS = 0.1


def plain(text):
    # Drop specify blocks, which Icarus cannot read, and wire the delayed
    # copies of the timing checks straight to their pins.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    return re.sub(r"\bdelayed_(\w+)", r"\1", text)


def delayed_outputs(text):
    # Give the output buffer of each flop and latch a delay, but not a clock gate's output
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    for index, module in enumerate(modules):
        if re.search(r"\bihp_(dff|latch)\w*\s*\(", module):
            modules[index] = re.sub(r"^(\s*)(buf|not)\s*\((Q|Q_N)\b",
                                    rf"\1\2 #{CLOCK_TO_OUTPUT_NS} (\3", module, flags=re.M)
    return "".join(modules)


# Pads for Verilator, which refuses the kit models' inout pad pins on input ports
VERILATOR_PADS = """
module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadTriOut16mA (output wire pad, input wire c2p, input wire c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
module sg13g2_Corner ();
endmodule
module bondpad_70x70 (input wire pad);
endmodule
"""

# The flow's bond pad has no model in the kit, and no function
BOND_PAD = """
module bondpad_70x70 (inout wire pad);
endmodule
"""


def main():
    if len(sys.argv) not in (2, 3) or len(sys.argv) == 3 and sys.argv[2] != "--verilator":
        sys.exit("usage: sim_models.py OUTPUT.v [--verilator]")
    verilator = len(sys.argv) == 3
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    parts = [
        delayed_outputs(plain((kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text())),
        plain((kit / "sg13g2_stdcell/verilog/sg13g2_udp.v").read_text()),
        VERILATOR_PADS if verilator else plain((kit / "sg13g2_io/verilog/sg13g2_io.v").read_text()) + BOND_PAD,
        plain((kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v").read_text()),
        plain((kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v").read_text()),
    ]
    parts += [plain((kit / f"sg13g2_sram/verilog/{macro}.v").read_text()) for macro in MACROS]
    output = Path(sys.argv[1])
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("`define FUNCTIONAL\n" + "\n".join(parts))
    print(f"sim_models: wrote {output}")


if __name__ == "__main__":
    main()
