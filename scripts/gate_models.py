import os
import subprocess
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

# Liberty gives every cell but the clock gate, whose latch is written here.
CLOCK_GATE = """module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def write_models(work):
    """Cell models for Verilator, from the kit's typical Liberty. Returns the files, or None when Yosys fails."""
    cells = work / "cells.v"
    with open(work / "cells.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {LIBERTY}; "
                                 f"write_verilog -noattr {cells}"], stdout=log, stderr=subprocess.STDOUT).returncode
    if status or not cells.is_file():
        return None
    (work / "clock_gate.v").write_text(CLOCK_GATE)
    return [cells, work / "clock_gate.v"]


def write_netlist(odb, work):
    """The database's netlist, written by OpenROAD. Returns its path, or None when OpenROAD fails."""
    netlist = work / "netlist.v"
    netlist.unlink(missing_ok=True)
    script = work / "write_netlist.tcl"
    # Fill, decap and antenna cells carry no logic, and there are about 480,000 of them, so they are left out.
    script.write_text(f"""read_db {{{Path(odb).resolve()}}}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    set type [$master getType]
    if {{$type in {{CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} || [string match ENDCAP* $type]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{netlist}}}
""")
    with open(work / "write_netlist.log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", str(script)],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    return None if status or not netlist.is_file() else netlist
