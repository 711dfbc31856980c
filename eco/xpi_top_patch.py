#!/usr/bin/env python3
# =============================================================================
# xpi_top_patch.py
# Writes the top's patch table for release 1.3
# =============================================================================

# The plan of the change (specification, section 9.7) is written below as
# gates on named spares. The tie net that each spare input leaves is read
# from release 1.2's spare inventory at its release commit, since the
# current inventory shows the used spares' new nets.

import argparse
import csv
import io
import subprocess
import sys
from pathlib import Path

BASE_COMMIT = "c43c42e"
INVENTORY = "views/xpi_top/xpi_top_spares.csv"
TABLE = Path("eco/xpi_top_patch.csv")
HEADER = "gate,instance,cell,pin,from_net,to_net"

# -----------------------------------------------------------------------------
# Placement of the gates on spares
# -----------------------------------------------------------------------------

# Bits 9 and 12 on clknet_4_6_0, bits 10 and 11 on clknet_4_4_0: each flop
# takes the leaf whose driver is nearer
HOLD_FLOPS = ["spare_g1_sdfrbpq_1_1", "spare_g0_sdfrbpq_1_3", "spare_g1_sdfrbpq_1_0", "spare_g0_sdfrbpq_1_0"]
HOLD_CLOCKS = ["clknet_4_6_0_clk_smp_regs", "clknet_4_4_0_clk_smp_regs",
               "clknet_4_4_0_clk_smp_regs", "clknet_4_6_0_clk_smp_regs"]
HOLD_MUXES = ["spare_g1_mux2_1_1", "spare_g0_mux2_1_2", "spare_g1_mux2_1_0", "spare_g0_mux2_1_1"]
DATA_BUFFERS = ["spare_g3_buf_8_1", "spare_g3_buf_8_0", "spare_g2_buf_8_0", "spare_g2_buf_8_1"]
DATA_DIODES = ["spare_g1_antennanp_0", "spare_g0_antennanp_0", "spare_g1_antennanp_1", "spare_g0_antennanp_1"]

# Repeaters of each hold run, from the control group to the pin group
RUN_BUFFERS = {
    0: ["spare_g0_buf_8_0", "spare_g14_buf_8_0", "spare_g36_buf_8_0"],
    1: ["spare_g0_buf_8_1", "spare_g5_buf_8_0"],
    2: ["spare_g0_buf_8_2", "spare_g9_buf_8_0"],
    3: ["spare_g0_buf_8_3", "spare_g15_buf_8_0", "spare_g6_buf_8_0", "spare_g37_buf_8_0"],
}
PIN_GROUPS = {0: 4, 1: 5, 2: 6, 3: 7}
BIT8_RUNS = {0: "net13167", 1: "net13171", 2: "net13164", 3: "net13161"}

# Read-back into the host bridge's read data bits 12:9
READ_GATES = {9: "spare_g3_a21oi_1_0", 10: "spare_g3_a21oi_1_1", 11: "spare_g2_a21oi_1_1", 12: "spare_g2_a21oi_1_0"}
READ_INVERTERS = {9: "spare_g3_inv_1_0", 10: "spare_g3_inv_1_1", 11: "spare_g2_inv_1_1", 12: "spare_g2_inv_1_0"}
READ_DATA_NETS = {9: "_19694_", 10: "_19664_", 11: "_19665_", 12: "_19666_"}
READ_DIODES = {9: "spare_g3_antennanp_0", 10: "spare_g3_antennanp_1", 11: "spare_g2_antennanp_0", 12: "spare_g2_antennanp_2"}

# Diodes that runs M1 to M3 and the plan's review called for
RUN_DIODES = [
    ("run_diode_0_0", "spare_g14_antennanp_0", "hold_run_0_0"),
    ("run_diode_0_1", "spare_g36_antennanp_0", "hold_run_0_1"),
    ("run_diode_2_0", "spare_g9_antennanp_0", "hold_run_2_0"),
    ("run_diode_3_0", "spare_g15_antennanp_0", "hold_run_3_0"),
    ("run_diode_3_1", "spare_g6_antennanp_2", "hold_run_3_1"),
    ("run_diode_3_2", "spare_g37_antennanp_0", "hold_run_3_2"),
    ("run_diode_1_0", "spare_g5_antennanp_2", "hold_run_1_0"),
    ("adapt_run_diode_1", "spare_g33_antennanp_0", "net13171"),
]


def read_inventory():
    text = subprocess.run(["git", "show", f"{BASE_COMMIT}:{INVENTORY}"], check=True,
                          capture_output=True, text=True).stdout
    rows = csv.DictReader(line for line in io.StringIO(text) if not line.startswith("#"))
    return {row["instance"]: row for row in rows}


def plan(inventory):
    rows = []

    def spare(gate, instance, inputs, output=None):
        if instance not in inventory:
            sys.exit(f"{instance} is not in release 1.2's inventory")
        entry = inventory[instance]
        ties = dict(pair.split("=") for pair in entry["tie_nets"].split())
        for pin, net in inputs.items():
            if pin not in ties:
                sys.exit(f"{instance} has no input {pin} in release 1.2's inventory")
            rows.append((gate, instance, entry["cell"], pin, ties[pin], net))
        if output:
            rows.append((gate, instance, entry["cell"], output[0], "-", output[1]))

    def own(gate, instance, cell, pin, before, after):
        rows.append((gate, instance, cell, pin, before, after))

    def diode(gate, instance, net):
        rows.append((gate, instance, "sg13g2_antennanp", "A", "-", net))

    # Hold registers, in the chain after CONTROL bit 8
    chain = "_00592_"
    for part in range(4):
        bit = 9 + part
        spare(f"hold_flop_{part}", HOLD_FLOPS[part],
              {"D": f"hold_d_{part}", "CLK": HOLD_CLOCKS[part], "RESET_B": "net13086",
               "SCD": chain, "SCE": "hold_scan_enable"}, ("Q", f"hold_q_{part}"))
        chain = f"hold_q_{part}"
        spare(f"hold_mux_{part}", HOLD_MUXES[part],
              {"A0": f"hold_data_{bit}", "A1": f"hold_q_{part}", "S": "net10460"}, ("X", f"hold_d_{part}"))
        spare(f"hold_data_buffer_{bit}", DATA_BUFFERS[part], {"A": f"held_data\\[{bit}\\]"},
              ("X", f"hold_data_{bit}"))
        diode(f"hold_data_diode_{bit}", DATA_DIODES[part], f"hold_data_{bit}")
    own("scan_chain", "u_registers.first_loss\\[1\\]$_DFFE_PN0P_", "sg13g2_sdfrbpq_1", "SCD", "_00592_", "hold_q_3")
    spare("scan_enable_buffer", "spare_g0_buf_2_1", {"A": "net16662"}, ("X", "hold_scan_enable"))

    # Hold runs and the gate at each pin
    for part in range(4):
        source = f"hold_q_{part}"
        for index, instance in enumerate(RUN_BUFFERS[part]):
            spare(f"run_buffer_{part}_{index}", instance, {"A": source}, ("X", f"hold_run_{part}_{index}"))
            source = f"hold_run_{part}_{index}"
        group = PIN_GROUPS[part]
        spare(f"adapt_inverter_{part}", f"spare_g{group}_inv_1_0", {"A": BIT8_RUNS[part]},
              ("Y", f"adapt_run_n_{part}"))
        spare(f"adapt_gate_{part}", f"spare_g{group}_nor2_1_0", {"A": f"adapt_run_n_{part}", "B": source},
              ("Y", f"adapt_gate_{part}"))
        spare(f"adapt_buffer_{part}", f"spare_g{group}_buf_2_0", {"A": f"adapt_gate_{part}"},
              ("X", f"part_adapt_{part}"))
        own(f"adapt_pin_{part}", f"u_part{part}", "xpi_part", "cfg_adapt", BIT8_RUNS[part], f"part_adapt_{part}")
        diode(f"adapt_diode_{part}", f"spare_g{group}_antennanp_0", source)
        diode(f"pin_diode_{part}", f"spare_g{group}_antennanp_1", f"part_adapt_{part}")

    # Read select: address 0x801 and no table load
    spare("read_select_inverter", "spare_g1_inv_4_0", {"A": "_16907_"}, ("Y", "control_select_n"))
    spare("read_select_gate", "spare_g23_nor2_1_0", {"A": "control_select_n", "B": "u_bridge_sample.read_load"},
          ("Y", "control_read_gate"))
    spare("read_select_buffer", "spare_g23_buf_8_0", {"A": "control_read_gate"}, ("X", "control_read"))
    diode("read_select_diode_end", "spare_g3_antennanp_2", "control_read")
    diode("read_select_diode", "spare_g23_antennanp_1", "control_select_n")

    # Read-back
    for part in range(4):
        bit = 9 + part
        spare(f"read_back_gate_{bit}", READ_GATES[bit],
              {"A1": f"hold_run_{part}_0", "A2": "control_read", "B1": READ_DATA_NETS[bit]},
              ("Y", f"read_back_n_{bit}"))
        spare(f"read_back_inverter_{bit}", READ_INVERTERS[bit], {"A": f"read_back_n_{bit}"}, ("Y", f"read_back_{bit}"))
        own(f"read_data_{bit}", f"u_bridge_sample.read_data\\[{bit}\\]$_DFF_P_", "sg13g2_sdfrbpq_1", "D",
            READ_DATA_NETS[bit], f"read_back_{bit}")
        diode(f"read_back_diode_{bit}", READ_DIODES[bit], f"hold_run_{part}_0")

    for gate, instance, net in RUN_DIODES:
        diode(gate, instance, net)

    # Table write data bit 38: the hold data run of bit 12 couples onto its
    # net, so the far SRAM's pin takes its own buffer (run M4)
    spare("table_data_buffer_38", "spare_g46_buf_8_0", {"A": "net11061"}, ("X", "table_data_38"))
    own("table_data_38", "u_table0.u_sram", "RM_IHPSG13_1P_256x48_c2_bm_bist", "A_DIN[38]", "net11061", "table_data_38")
    diode("table_data_diode_38", "spare_g53_antennanp_1", "table_data_38")
    diode("table_data_diode_38", "spare_g53_antennanp_0", "table_data_38")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the top's patch table.")
    parser.add_argument("--check", action="store_true", help="compare with the committed table, write nothing")
    args = parser.parse_args()
    text = "\n".join([HEADER] + [",".join(row) for row in plan(read_inventory())]) + "\n"
    if args.check:
        if TABLE.read_text() != text:
            sys.exit(f"FAIL {TABLE} differs from the plan")
        print(f"PASS {TABLE} equals the plan")
        return
    TABLE.write_text(text)


if __name__ == "__main__":
    main()
