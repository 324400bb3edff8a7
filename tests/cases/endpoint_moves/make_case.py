#!/usr/bin/env python3
import os
import sys

ACC = "u_cfg_regs.acc_rdata[2]$_DFF_P_"
HOLD = "u_cfg_regs.hold$_DFF_P_"
ADDR = "u_cdc_handshake.acc_addr[11]$_DFFE_PP_"
WRITE = "u_cdc_handshake.acc_write$_DFFE_PP_"
POSE = "u_pose_emit.pose_tdata[11]$_DFFE_PP_"

# PER-END TABLES
# check, slack of 3.1, slack of 3.2, end, start. The read data bit loses time through the
# rerouted address term, the pose bit through coupling to the new port net, and the
# mask flop is new. The hold flag moves by less than 5 ps.
ENDS = [
    ("setup", 421.4, 354.1, f"{ACC}/D", f"{ADDR}/QN"),
    ("setup", 430.9, 428.8, f"{ACC}/D", f"{WRITE}/QN"),
    ("setup", 426.1, 424.0, f"{HOLD}/D", f"{ADDR}/QN"),
    ("setup", 150.4, 141.3, "pose_tdata[11]", f"{POSE}/QN"),
    ("setup", None, 480.0, "spare_10_flop0/D", f"{WRITE}/QN"),
    ("hold", 32.2, 32.5, f"{ACC}/D", "u_cdc_handshake.acc_addr[2]$_DFFE_PP_/QN"),
    ("hold", 35.9, 35.9, f"{HOLD}/D", "u_cdc_handshake.acc_wdata[0]$_DFFE_PP_/QN"),
    ("hold", 34.5, 39.8, "pose_tdata[11]", f"{POSE}/QN"),
    ("hold", None, 86.8, "spare_10_flop0/D", "spare_10_flop0/QN"),
]

# PARASITICS
NAMES = ["pose_tdata[11]", "_08228_", "_08230_", "_18304_", "u_cfg_regs._19001_", "u_cfg_regs._19002_",
         "u_cfg_regs.acc_rdata\\[2\\]\\$_DFF_P_", "u_pose_emit.pose_tdata\\[11\\]\\$_DFFE_PP_", "output512",
         "mask_next", "irq_port_next", "spare_10_ao0", "spare_10_flop0", "spare_54_nor0", "spare_54_flop0"]
NETS = [
    ("*2", ["*I *5:Y O *D NAND2x1_ASAP7_75t_L", "*I *6:A1 I *D AOI22x1_ASAP7_75t_L"],
     ["*5:Y 0.0004", "*6:A1 0.0005", "*2:3 0.0004", "*2:3 *4:2 0.0001"], ["*5:Y *2:3 21.4", "*2:3 *6:A1 18.7"]),
    ("*3", ["*I *6:Y O *D AOI22x1_ASAP7_75t_L", "*I *7:D I *D SDFHx1_ASAP7_75t_L"],
     ["*6:Y 0.0003", "*7:D 0.0007"], ["*6:Y *7:D 30.2"]),
    ("*4", ["*I *8:QN O *D SDFHx1_ASAP7_75t_L", "*I *9:A I *D BUFx3_ASAP7_75t_L"],
     ["*8:QN 0.0003", "*9:A 0.0004", "*4:2 0.0001", "*4:2 *2:3 0.0001"], ["*8:QN *4:2 12.9", "*4:2 *9:A 14.1"]),
    ("*1", ["*P pose_tdata[11] O", "*I *9:Y O *D BUFx3_ASAP7_75t_L"],
     ["pose_tdata[11] 0.0012", "*9:Y 0.0010"], ["*9:Y pose_tdata[11] 41.5"]),
]
# The new port net runs beside the pose bit's net with 2.6 fF.
NEW_NETS = [
    ("*10", ["*I *12:Y O *D AO22x1_ASAP7_75t_L", "*I *13:D I *D SDFHx1_ASAP7_75t_L",
             "*I *14:A I *D NOR2x1_ASAP7_75t_L"],
     ["*12:Y 0.0003", "*13:D 0.0005", "*14:A 0.0004", "*10:4 0.0004"],
     ["*12:Y *10:4 25.0", "*10:4 *13:D 12.0", "*10:4 *14:A 160.3"]),
    ("*11", ["*I *14:Y O *D NOR2x1_ASAP7_75t_L", "*I *15:D I *D SDFHx1_ASAP7_75t_L"],
     ["*14:Y 0.0003", "*15:D 0.0005", "*11:2 0.0008", "*11:2 *4:2 0.0026"],
     ["*14:Y *11:2 15.2", "*11:2 *15:D 9.6"]),
]


def spef(nets, coupled, names):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "p3p_ransac"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    lines += [f"*{index} {name}" for index, name in enumerate(NAMES[:names], 1)]
    lines += ["", "*PORTS", "pose_tdata[11] O"]
    for name, connections, capacitances, resistances in nets:
        if coupled and name == "*4":
            capacitances = capacitances + ["*4:2 *11:2 0.0026"]
        total = sum(float(entry.split()[-1]) for entry in capacitances)
        lines += ["", f"*D_NET {name} {total:.5f}", "*CONN"] + connections + ["*CAP"]
        lines += [f"{index} {entry}" for index, entry in enumerate(capacitances, 1)]
        lines += ["*RES"] + [f"{index} {entry}" for index, entry in enumerate(resistances, 1)] + ["*END"]
    return "\n".join(lines) + "\n"


# WORST PATHS
def path(check, end, slack, start, stages):
    lines = [f"END\t{check}\t{end}", f"SLACK\t{slack:.3f}",
             f"Startpoint: {start} (rising edge-triggered flip-flop clocked by clk)", f"Endpoint: {end}",
             "Path Group: clk", f"Path Type: {'max' if check == 'setup' else 'min'}", "",
             "   Delay     Time   Description", "-" * 59]
    time = 250.0
    for pin, cell, delay, edge, net in stages:
        time += delay
        lines.append(f"{delay:8.3f} {time:8.3f} {edge} {pin} ({cell})")
        if net:
            lines.append(f"{' ' * 20}{net} (net)")
    return lines + [f"{' ' * 10}{time:8.3f}   data arrival time", "", f"{slack:9.3f}   slack (MET)", "", ""]


def read_path(extra):
    return [(f"{ADDR}/CLK", "SDFHx1_ASAP7_75t_L", 0.0, "^", None),
            (f"{ADDR}/QN", "SDFHx1_ASAP7_75t_L", 58.2, "v", "u_cdc_handshake.acc_addr_n[11]"),
            ("u_cfg_regs._19001_/Y", "NAND2x1_ASAP7_75t_L", 21.0 + extra, "^", "_08228_"),
            ("u_cfg_regs._19002_/Y", "AOI22x1_ASAP7_75t_L", 24.4, "v", "_08230_"),
            (f"{ACC}/D", "SDFHx1_ASAP7_75t_L", 1.2, "v", None)]


def pose_path(extra):
    return [(f"{POSE}/CLK", "SDFHx1_ASAP7_75t_L", 0.0, "^", None),
            (f"{POSE}/QN", "SDFHx1_ASAP7_75t_L", 61.3 + extra, "v", "_18304_"),
            ("output512/Y", "BUFx3_ASAP7_75t_L", 27.9, "v", "pose_tdata[11]"),
            ("pose_tdata[11]", "out", 0.5, "v", None)]


def mask_path(start, delay, net):
    return [(f"{start}/CLK", "SDFHx1_ASAP7_75t_L", 0.0, "^", None),
            (f"{start}/QN", "SDFHx1_ASAP7_75t_L", delay, "v", net),
            ("spare_10_ao0/Y", "AO22x1_ASAP7_75t_L", 38.5, "v", "mask_next"),
            ("spare_10_flop0/D", "SDFHx1_ASAP7_75t_L", 0.8, "v", None)]


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    def write(name, text):
        with open(os.path.join(folder, name), "w") as out:
            out.write(text)

    for index, release in ((1, "base"), (2, "new")):
        write(f"{release}.tsv", "".join(f"{row[0]}\t{row[index]:.3f}\t{row[3]}\t{row[4]}\tclk\n"
                                        for row in ENDS if row[index] is not None))
    write("base.spef", spef(NETS, False, 9))
    write("new.spef", spef(NETS + NEW_NETS, True, len(NAMES)))

    base = path("setup", f"{ACC}/D", 421.4, ADDR, read_path(0.0)) \
        + path("setup", "pose_tdata[11]", 150.4, POSE, pose_path(0.0)) \
        + path("hold", "pose_tdata[11]", 34.5, POSE, pose_path(0.0))
    new = path("setup", f"{ACC}/D", 354.1, ADDR, read_path(67.3)) \
        + path("setup", "pose_tdata[11]", 141.3, POSE, pose_path(9.1)) \
        + path("setup", "spare_10_flop0/D", 480.0, WRITE, mask_path(WRITE, 57.0, "_08243_")) \
        + path("hold", "pose_tdata[11]", 39.8, POSE, pose_path(5.3)) \
        + path("hold", "spare_10_flop0/D", 86.8, "spare_10_flop0", mask_path("spare_10_flop0", 60.2, "spare_10_flop0_scan"))
    write("base_paths.txt", "\n".join(base))
    write("new_paths.txt", "\n".join(new))

    write("touched.txt", "_08228_\nmask_next\nirq_port_next\n")
    write("spares.txt", "mask spare_10_flop0\nmask_next spare_10_ao0\nirq_port spare_54_flop0\n"
                        "irq_port_next spare_54_nor0\n")


if __name__ == "__main__":
    main()
