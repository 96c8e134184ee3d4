#!/usr/bin/env python3
import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
ROW_HEIGHT = 270
SITE = 54
ROWS = 8
SITES = 750

# SPARE CLUSTER
# Cells from the cluster origin along one row, with the tie loads and routing tracks.
CLUSTER_CELLS = [
    ("inv_0", "INVx1_ASAP7_75t_R", 0),
    ("inv_1", "INVx1_ASAP7_75t_R", 216),
    ("nand2_0", "NAND2xp67_ASAP7_75t_R", 432),
    ("sdfh_0", "SDFHx1_ASAP7_75t_R", 1080),
    ("tie_lo_0", "TIELOx1_ASAP7_75t_R", 2484),
    ("tie_hi_0", "TIEHIx1_ASAP7_75t_R", 2700),
]
TIE_LOADS = {
    "tie_lo_0": [("inv_0", "A"), ("inv_1", "A"), ("sdfh_0", "CLK"), ("sdfh_0", "D"), ("sdfh_0", "SE"), ("sdfh_0", "SI")],
    "tie_hi_0": [("nand2_0", "A"), ("nand2_0", "B")],
}
TIE_PINS = {"tie_lo_0": "L", "tie_hi_0": "H"}
TIE_TRACKS = {"tie_lo_0": 1188, "tie_hi_0": 1242}
CLUSTERS = {"c0": 5022, "c1": 17010, "c2": 32022}
CLUSTER_ROW = 4

# ECO CONNECTIONS
# Pins of a spare that an ECO has wired into the logic, with the register pin on each net.
ECO_PINS = {
    "inv_0": [("A", "u_filter0.tap_q\\[17\\]$_DFFE_PP_ QN"), ("Y", "u_filter0.tap_q\\[18\\]$_DFFE_PP_ SI")],
    "sdfh_0": [("D", "u_filter0.tap_q\\[17\\]$_DFFE_PP_ QN"), ("QN", "u_filter0.tap_q\\[18\\]$_DFFE_PP_ SI")],
}


def registers():
    cells = []
    for index in range(22):
        row = index // 11
        x = 540 + (index % 11) * 2160 + row * 1080
        clock = "clknet_core" if row == 0 else "clknet_filter0_gated"
        cells.append((f"u_filter0.tap_q\\[{index}\\]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", x, row, clock))
    for index in range(10):
        row = index // 5
        x = 28080 + (index % 5) * 2160 + row * 1080
        cells.append((f"u_ingress.tx_data_q\\[{index}\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", x, row, "clknet_tx"))
    for index in range(2):
        cells.append((f"u_rst_core_sync.stage_q\\[{index}\\]$_DFF_PN0_", "DFFHQNx1_ASAP7_75t_R", 12042 + index * 1296, 2,
                      "clknet_core"))
    return cells


def orientation(row):
    return "N" if row % 2 == 0 else "FS"


def tie_net(cluster, tie, loads, origin):
    offsets = {name: offset for name, _, offset in CLUSTER_CELLS}
    y = CLUSTER_ROW * ROW_HEIGHT
    track = TIE_TRACKS[tie]
    pins = [origin + offsets[instance] + 81 for instance, _ in loads]
    tie_x = origin + offsets[tie] + 81
    connections = [f"( spare_{cluster}_{tie} {TIE_PINS[tie]} )"]
    connections += [f"( spare_{cluster}_{instance} {pin} )" for instance, pin in loads]
    lines = [f"    - spare_{cluster}_{tie}_net {' '.join(connections)} + USE SIGNAL",
             f"      + ROUTED M2 ( {min(pins)} {track} ) ( {tie_x} * )"]
    for x in sorted(set(pins)) + [tie_x]:
        lines.append(f"      NEW M1 ( {x} {y + 54} ) ( * {track} ) VIA12")
    lines[-1] += " ;"
    return lines


def write_case(name, clusters, overloaded=None, rewired=(), roles=None):
    roles = roles or {}
    spare_rows = ["instance,master,cluster,role"]
    components = []
    nets = []

    # Logic and clock tree
    for instance, master, x, row, _ in registers():
        components.append(f"    - {instance} {master} + PLACED ( {x} {row * ROW_HEIGHT} ) {orientation(row)} ;")
    components.append(f"    - clkbuf_core BUFx4_ASAP7_75t_R + PLACED ( 13986 {3 * ROW_HEIGHT} ) FS ;")
    components.append(f"    - clkbuf_tx BUFx4_ASAP7_75t_R + PLACED ( 33966 {3 * ROW_HEIGHT} ) FS ;")
    components.append(f"    - u_cg_filter0.u_icg ICGx1_ASAP7_75t_R + PLACED ( 11016 {3 * ROW_HEIGHT} ) FS ;")
    loads = {"clknet_core": ["( u_cg_filter0.u_icg CLK )"], "clknet_filter0_gated": [], "clknet_tx": []}
    for instance, _, _, _, clock in registers():
        loads[clock].append(f"( {instance} CLK )")
    nets.append("    - clk_core ( PIN clk_core ) ( clkbuf_core A ) + USE CLOCK ;")
    nets.append("    - clk_tx ( PIN clk_tx ) ( clkbuf_tx A ) + USE CLOCK ;")
    for net, driver in (("clknet_core", "clkbuf_core Y"), ("clknet_filter0_gated", "u_cg_filter0.u_icg GCLK"),
                        ("clknet_tx", "clkbuf_tx Y")):
        nets.append(f"    - {net} ( {driver} )")
        nets += [f"      {' '.join(loads[net][start:start + 4])}" for start in range(0, len(loads[net]), 4)]
        nets[-1] += " + USE CLOCK ;"

    # Spare clusters
    for cluster in clusters:
        origin = CLUSTERS[cluster]
        for cell, master, offset in CLUSTER_CELLS:
            instance = f"spare_{cluster}_{cell}"
            role = roles.get((cluster, cell), "tie" if cell.startswith("tie_") else "spare")
            components.append(f"    - {instance} {master} + SOURCE DIST + PLACED ( {origin + offset} "
                              f"{CLUSTER_ROW * ROW_HEIGHT} ) N ;")
            spare_rows.append(f"{instance},{master},{cluster},{role}")
        taken = [(cell, pin) for cell, pins in ECO_PINS.items() if (cluster, cell) in rewired for pin, _ in pins]
        for tie, tie_loads in TIE_LOADS.items():
            if cluster == overloaded:
                moved = ("nand2_0", "A")
                tie_loads = tie_loads + [moved] if tie == "tie_lo_0" else [load for load in tie_loads if load != moved]
            nets += tie_net(cluster, tie, [load for load in tie_loads if load not in taken], origin)
        for cell, pins in ECO_PINS.items():
            if (cluster, cell) in rewired:
                nets += [f"    - eco_{cluster}_{cell}_{pin.lower()} ( spare_{cluster}_{cell} {pin} ) ( {logic} ) "
                         "+ USE SIGNAL ;" for pin, logic in pins]

    rows = [f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} {orientation(row)} DO {SITES} BY 1 STEP {SITE} 0 ;"
            for row in range(ROWS)]
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {SITES * SITE} {ROWS * ROW_HEIGHT} ) ;", *rows,
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            "PINS 2 ;",
            f"    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL "
            f"+ LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12000 {ROWS * ROW_HEIGHT} ) N ;",
            f"    - clk_tx + NET clk_tx + DIRECTION INPUT + USE SIGNAL "
            f"+ LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 34000 {ROWS * ROW_HEIGHT} ) N ;",
            "END PINS",
            f"NETS {sum(line.startswith('    - ') for line in nets)} ;", *nets, "END NETS", "END DESIGN"]
    with open(os.path.join(FOLDER, f"{name}.def"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(os.path.join(FOLDER, f"{name}.csv"), "w") as handle:
        handle.write("\n".join(spare_rows) + "\n")


write_case("good", ["c0", "c1", "c2"])
write_case("cluster_out", ["c0", "c2"])
write_case("tie_loads", ["c0", "c1", "c2"], overloaded="c0")
write_case("used", ["c0", "c1", "c2"], rewired={("c1", "inv_0")}, roles={("c1", "inv_0"): "used"})
write_case("unmarked", ["c0", "c1", "c2"], rewired={("c1", "inv_0")})
write_case("used_reach", ["c0", "c1", "c2"], rewired={("c1", "sdfh_0")}, roles={("c1", "sdfh_0"): "used_unscanned"})
write_case("bad_role", ["c0", "c1", "c2"], roles={("c2", "nand2_0"): "reserved"})
