#!/usr/bin/env python3
import os
import sys

DBU = 1000
SITE = 54
ROW = 270
MARGIN = 1080
CORE = (60000, 50000)
ROW_COUNT = CORE[1] // ROW
SIZES = {
    "SDFHx1_ASAP7_75t_L": 1350, "NAND2x1_ASAP7_75t_L": 324, "NOR2x1_ASAP7_75t_L": 324, "AOI22x1_ASAP7_75t_L": 540,
    "OAI22x1_ASAP7_75t_L": 540, "AO22x1_ASAP7_75t_L": 486, "XOR2x1_ASAP7_75t_L": 648, "BUFx2_ASAP7_75t_L": 270,
    "INVx2_ASAP7_75t_L": 216, "INVx1_ASAP7_75t_L": 162, "TIELOx1_ASAP7_75t_L": 162, "ICGx1_ASAP7_75t_L": 972,
    "TAPCELL_ASAP7_75t_L": 108,
}
SRAM = ("u_hyp_store.u_hyp_ram.u_macro", "fakeram_256x64", 43200, 8100)
REGFILE = (22000, 2160, 38016, 18090)

# SPARE CLUSTERS
CLUSTER = [("tie0", "TIELOx1"), ("tie1", "TIELOx1"), ("inv0", "INVx2"), ("inv1", "INVx2"), ("nand0", "NAND2x1"),
           ("nand1", "NAND2x1"), ("nor0", "NOR2x1"), ("nor1", "NOR2x1"), ("xor0", "XOR2x1"), ("flop0", "SDFHx1"),
           ("flop1", "SDFHx1"), ("aoi0", "AOI22x1"), ("oai0", "OAI22x1"), ("ao0", "AO22x1"), ("buf0", "BUFx2")]
LOW0 = [("inv0", "A"), ("inv1", "A"), ("nand0", "A"), ("nand0", "B"), ("nand1", "A"), ("nand1", "B"), ("nor0", "A"),
        ("nor0", "B"), ("nor1", "A"), ("nor1", "B"), ("xor0", "A"), ("xor0", "B"), ("flop0", "D"), ("flop1", "D")]
LOW1 = [(kind, pin) for kind in ("aoi0", "oai0", "ao0") for pin in ("A1", "A2", "B1", "B2")] + [("buf0", "A")]
CLUSTER_POINTS = {"00": (10000, 30000, "clk"), "01": (30000, 40000, "hclk")}


def row_orient(y):
    return "N" if (y - MARGIN) // ROW % 2 == 0 else "FS"


def snap(x, y):
    y = MARGIN + round((y - MARGIN) / ROW) * ROW
    return MARGIN + round((x - MARGIN) / SITE) * SITE, y, row_orient(y)


def place_cluster(number, point):
    """Cells of one cluster in three rows around its point."""
    cells = []
    x0, y0, _ = snap(point[0] - 2000, point[1] - ROW)
    for index, (kind, short) in enumerate(CLUSTER):
        row, column = divmod(index, 5)
        if column == 0:
            x = x0
        y = y0 + row * ROW
        master = f"{short}_ASAP7_75t_L"
        cells.append((f"spare_{number}_{kind}", master, "FIXED", x, y, row_orient(y)))
        x += SIZES[master] + SITE
    return cells


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # FUNCTIONAL CELLS
    cells = [("PHY_EDGE_ROW_0_Left_1", "TAPCELL_ASAP7_75t_L", "FIXED", MARGIN, MARGIN, "N"),
             ("PHY_EDGE_ROW_1_Left_2", "TAPCELL_ASAP7_75t_L", "FIXED", MARGIN, MARGIN + ROW, "FS")]
    lane = [f"g_lane\\[0\\].u_fma_lane.op_a\\[{bit}\\]$_DFF_P_" for bit in range(2)]
    control = [f"u_cfg_regs.ctrl_q\\[{bit}\\]$_DFF_P_" for bit in range(4)]
    fabric = [f"u_ahb_slave.addr_q\\[{bit}\\]$_DFFE_PP_" for bit in range(2)]
    for index, name in enumerate(lane):
        cells.append((name, "SDFHx1_ASAP7_75t_L", "PLACED") + snap(4000, 4000 + index * ROW))
    for index, name in enumerate(control):
        cells.append((name, "SDFHx1_ASAP7_75t_L", "PLACED") + snap(6000 + 2000 * index, 27000 + 1000 * index))
    for index, name in enumerate(fabric):
        cells.append((name, "SDFHx1_ASAP7_75t_L", "PLACED") + snap(28000 + 2000 * index, 43000))
    cells += [("_001_", "NAND2x1_ASAP7_75t_L", "PLACED") + snap(7000, 26000),
              ("_002_", "INVx1_ASAP7_75t_L", "PLACED") + snap(12000, 34000),
              ("u_cfg_regs.u_gate.u_icg", "ICGx1_ASAP7_75t_L", "PLACED") + snap(9000, 32000),
              ("hold1", "BUFx2_ASAP7_75t_L", "PLACED") + snap(13000, 31000)]
    floorplan_cells = cells + [(SRAM[0], SRAM[1], "FIXED", SRAM[2], SRAM[3], "N")]
    spares = {number: place_cluster(number, point) for number, point in CLUSTER_POINTS.items()}
    placed_cells = floorplan_cells + [cell for cluster in spares.values() for cell in cluster]

    # NETS
    nets = {
        "clk": [("PIN", "clk")] + [(name, "CLK") for name in lane + control[:3]] +
               [("u_cfg_regs.u_gate.u_icg", "CLK")] + [(f"spare_00_flop{k}", "CLK") for k in range(2)],
        "gclk_cfg": [("u_cfg_regs.u_gate.u_icg", "GCLK"), (control[3], "CLK")],
        "hclk": [("PIN", "hclk")] + [(name, "CLK") for name in fabric] +
                [(f"spare_01_flop{k}", "CLK") for k in range(2)],
        "scan_en": [("PIN", "scan_en"), ("u_cfg_regs.u_gate.u_icg", "SE")] +
                   [(name, "SE") for name in lane + control + fabric] +
                   [(f"spare_{number}_flop{k}", "SE") for number in spares for k in range(2)],
        "ahb_hwdata[0]": [("PIN", "ahb_hwdata[0]"), ("_001_", "A"), ("u_cfg_regs.u_gate.u_icg", "ENA")],
        "ahb_hwdata[1]": [("PIN", "ahb_hwdata[1]"), ("_001_", "B")],
        "_101_": [("_001_", "Y"), (control[0], "D")],
        "irq": [("_002_", "Y"), ("PIN", "irq")],
    }
    chains = [("chain_0", "scan_in[0]", "scan_out[0]", lane + control + ["spare_00_flop0", "spare_00_flop1"]),
              ("chain_1", "scan_in[1]", "scan_out[1]", fabric + ["spare_01_flop0", "spare_01_flop1"])]
    for chain, scan_in, scan_out, flops in chains:
        previous = ("PIN", scan_in)
        nets[scan_in] = [previous]
        for flop in flops:
            nets[previous[1] if previous[0] == "PIN" else f"{previous[0]}_scan"].append((flop, "SI"))
            nets[f"{flop}_scan"] = [(flop, "QN")]
            previous = (flop, "QN")
        nets[f"{flops[-1]}_scan"].append(("PIN", scan_out))
    # One link passes a hold buffer, and one flop output feeds logic too.
    link = f"{control[3]}_scan"
    nets[link] = [(control[3], "QN"), ("hold1", "A"), ("_002_", "A")]
    nets["hold1_y"] = [("hold1", "Y"), ("spare_00_flop0", "SI")]
    for number in spares:
        nets[f"spare_{number}_low0"] = [(f"spare_{number}_tie0", "L")] + [(f"spare_{number}_{k}", p) for k, p in LOW0]
        nets[f"spare_{number}_low1"] = [(f"spare_{number}_tie1", "L")] + [(f"spare_{number}_{k}", p) for k, p in LOW1]

    ports = [("clk", "INPUT"), ("hclk", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"),
             ("scan_in[1]", "INPUT"), ("ahb_hwdata[0]", "INPUT"), ("ahb_hwdata[1]", "INPUT"),
             ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT"), ("irq", "OUTPUT")]

    # FILES
    die = (2 * MARGIN + CORE[0], 2 * MARGIN + CORE[1])
    head = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN p3p_ransac ;",
            f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    head += [f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * ROW} {row_orient(MARGIN + row * ROW)} "
             f"DO {CORE[0] // SITE} BY 1 STEP {SITE} 0 ;" for row in range(ROW_COUNT)]

    def components(cells):
        lines = [f"COMPONENTS {len(cells)} ;"]
        lines += [f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;"
                  for name, master, status, x, y, orient in cells]
        return lines + ["END COMPONENTS"]

    regions = ["REGIONS 1 ;", f"    - regfile ( {REGFILE[0]} {REGFILE[1]} ) ( {REGFILE[2]} {REGFILE[3]} ) ;",
               "END REGIONS"]
    with open(os.path.join(folder, "floorplan.def"), "w") as out:
        out.write("\n".join(head + regions + components(floorplan_cells) + ["END DESIGN"]) + "\n")

    pins = [f"PINS {len(ports)} ;"]
    port_nets = {pin: net for net, terminals in nets.items() for cell, pin in terminals if cell == "PIN"}
    pins += [f"    - {name} + NET {port_nets[name]} + DIRECTION {direction} + USE SIGNAL ;"
             for name, direction in ports]
    pins += ["END PINS"]
    lines = [f"NETS {len(nets)} ;"]
    for name, terminals in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in terminals) + " + USE SIGNAL ;")
    lines.append("END NETS")
    with open(os.path.join(folder, "place.def"), "w") as out:
        out.write("\n".join(head + regions + components(placed_cells) + pins + lines + ["END DESIGN"]) + "\n")

    scan = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN p3p_ransac ;", "",
            f"SCANCHAINS {len(chains)} ;"]
    for chain, scan_in, scan_out, flops in chains:
        scan += [f"  - {chain}", f"    + START PIN {scan_in}", "    + ORDERED"]
        scan += [f"      {flop} ( IN SI ) ( OUT QN )" for flop in flops]
        scan += [f"    + STOP PIN {scan_out} ;"]
    scan += ["END SCANCHAINS", "", "END DESIGN"]
    with open(os.path.join(folder, "p3p_ransac.scandef"), "w") as out:
        out.write("\n".join(scan) + "\n")

    # The 3.0 figure that the spare check compares against is the floorplan's own.
    area = sum(SIZES[master] * ROW for name, master, *rest in cells if not master.startswith("TAPCELL"))
    area += 16720 * 42000
    with open(os.path.join(folder, "base_utilization"), "w") as out:
        out.write(f"{100 * area / (CORE[0] * CORE[1]):.2f}\n")


if __name__ == "__main__":
    main()
