#!/usr/bin/env python3
"""Build and run the FIFO and ingress/egress unit benches in Verilator, or plant faults in a copy
of the RTL and check that the benches catch each one (--faults). --files prints the top and the
files of one bench, for other simulators."""

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "cdc", "unit")

COMMON = ["rtl/im2c_sync.sv", "rtl/im2c_reset_sync.sv", "rtl/im2c_fifo_flush.sv",
          "rtl/im2c_fifo_write_side.sv", "rtl/im2c_fifo_read_side.sv",
          "rtl/im2c_dual_clock_fifo_128x64.sv", "rtl/im2c_dual_clock_fifo_64x64.sv",
          "rtl/im2c_dual_clock_ram_128x64.sv", "rtl/im2c_dual_clock_ram_64x64.sv",
          "models/fakeregfile_128x64.v", "models/fakeregfile_64x64.v"]
FIFO_BENCH = ["tb/unit/fifo_unit_lane.sv", "tb/unit/fifo_unit_tb.sv"]
IE_BENCH = ["tb/unit/ingress_egress_unit_tb.sv"]
IE_RTL = ["rtl/im2c_delay_line.sv", "rtl/im2c_ingress.sv", "rtl/im2c_egress.sv"]
JITTER = [f if f != "rtl/im2c_sync.sv" else "tb/unit/fifo_unit_sync_model.sv" for f in COMMON]

# The jitter benches replace the synchronizer by a model whose first stage may resolve a late
# change one edge later, bit by bit.
BENCHES = {
    "fifo": ("fifo_unit_tb", FIFO_BENCH + COMMON),
    "fifo_jitter": ("fifo_unit_tb", FIFO_BENCH + JITTER),
    "ie": ("ingress_egress_unit_tb", IE_BENCH + COMMON + IE_RTL),
    "ie_jitter": ("ingress_egress_unit_tb", IE_BENCH + JITTER + IE_RTL),
}

# bench, plusargs; every run must end with UNIT PASS
RUNS = [
    ("fifo", "+test=traffic +seed=1"),
    ("fifo", "+test=overflow +seed=2"),
    ("fifo", "+test=reset_core +seed=3"),
    ("fifo", "+test=reset_tx +seed=4"),
    ("fifo", "+test=reset_rx +seed=5"),
    ("fifo", "+test=sweep_core +seed=6"),
    ("fifo", "+test=sweep_tx +seed=7"),
    ("fifo", "+test=sweep_rx +seed=8"),
    ("fifo", "+test=together +seed=9"),
    ("fifo_random", "+test=power_up +seed=10 +verilator+rand+reset+2 +verilator+seed+10"),
    ("fifo_random", "+test=power_up +seed=11 +verilator+rand+reset+1"),
    ("ie", "+test=stream +seed=1"),
    ("ie", "+test=tx_overflow +seed=2 +tx_ps=5000"),
    ("ie", "+test=reset_core +seed=3"),
    ("ie", "+test=reset_tx +seed=4"),
    ("ie", "+test=reset_rx +seed=5"),
    ("ie", "+test=together +seed=11"),
    ("ie_random", "+test=stream +seed=6 +verilator+rand+reset+2 +verilator+seed+6"),
    ("fifo_jitter", "+test=traffic +seed=12"),
    ("fifo_jitter", "+test=sweep_core +seed=13"),
    ("fifo_jitter", "+test=sweep_tx +seed=14"),
    ("fifo_jitter", "+test=sweep_rx +seed=15"),
    ("fifo_jitter", "+test=together +seed=16"),
    ("ie_jitter", "+test=stream +seed=7"),
    ("ie_jitter", "+test=reset_core +seed=8"),
    ("ie_jitter", "+test=reset_tx +seed=9"),
    ("ie_jitter", "+test=reset_rx +seed=10"),
    ("ie_jitter", "+test=together +seed=12"),
]

# name, file, text, replacement, bench, plusargs, messages that the failing run must print
# (a tuple of texts stands for several edits or several messages)
FAULTS = [
    ("publish_early", "rtl/im2c_fifo_write_side.sv", "write_gray <= lead_gray_q;",
     "write_gray <= write_bin_next ^ (write_bin_next >> 1);", "fifo", "+test=traffic +seed=1", "ERROR"),
    ("full_never", "rtl/im2c_fifo_write_side.sv", "{~read_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1]",
     "{read_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1]", "fifo", "+test=overflow +seed=2", "held"),
    ("swapped_reads", "rtl/im2c_fifo_read_side.sv", "ram_raddr <= read_bin_q[ADDR_WIDTH-1:0];",
     "ram_raddr <= read_bin_q[ADDR_WIDTH-1:0] ^ 1'b1;", "fifo", "+test=traffic +seed=1", "out of order"),
    ("drop_on_accept", "rtl/im2c_fifo_write_side.sv", "drop_q <= overflow;",
     "drop_q <= overflow || (accept && write_bin_q[2:0] == 3'd0);", "fifo", "+test=traffic +seed=1",
     "reported dropped"),
    ("drop_always", "rtl/im2c_fifo_write_side.sv", "drop_q <= overflow;", "drop_q <= 1'b1;",
     "fifo", "+test=traffic +seed=1", "drop without a push"),
    ("reader_stalls", "rtl/im2c_fifo_read_side.sv", "assign pop = pop_enable && !blocked && !empty;",
     "assign pop = pop_enable && !blocked && !empty && read_bin_q != 'd200;", "fifo",
     "+test=traffic +seed=1", "read of"),
    ("reader_keeps_pointer", "rtl/im2c_fifo_flush.sv", "assign clear = (far_flag_sync && !reset) ||",
     "assign clear =", "fifo", "+test=reset_tx +seed=4", ("stale word", "taken in reset")),
    ("drop_toggle_stuck", "rtl/im2c_fifo_write_side.sv", "drop_toggle <= !drop_toggle;",
     "drop_toggle <= drop_toggle;", "fifo", "+test=overflow +seed=2", "drops crossed"),
    ("reset_not_blocking", "rtl/im2c_fifo_flush.sv", "assign blocked = reset ||",
     "assign blocked = 1'b0 ||", "fifo", "+test=reset_tx +seed=4", "did not finish"),
    ("read_valid_ungated", "rtl/im2c_fifo_read_side.sv", "assign read_valid = landing_valid_q && !reset;",
     "assign read_valid = landing_valid_q;", "fifo", "+test=reset_core +seed=3", "in reset"),
    ("no_ack", "rtl/im2c_fifo_flush.sv", "ack <= far_flag_sync && !reset;",
     "ack <= 1'b0;", "fifo", "+test=reset_tx +seed=4", "watchdog"),
    ("late_unblock", "rtl/im2c_fifo_flush.sv", "assign blocked = reset || (flag && !done_q) ||",
     "assign blocked = reset || flag ||", "fifo", "+test=reset_tx +seed=4", "probe after the reset"),
    ("corrupt_data", "rtl/im2c_fifo_write_side.sv", "ram_wdata <= push_data;",
     "ram_wdata <= push_data ^ 1'b1;", "fifo", "+test=traffic +seed=1", "corrupt word"),
    ("skip_read", "rtl/im2c_fifo_read_side.sv", "ram_ren <= pop;",
     "ram_ren <= pop && read_bin_q[3:0] != 4'd5;", "fifo", "+test=traffic +seed=1", "was due"),
    ("pacing_short", "rtl/im2c_ingress.sv", "pace_count_q <= 3'd5;", "pace_count_q <= 3'd4;",
     "ie", "+test=tx_overflow +seed=2 +tx_ps=5000", "cycles apart"),
    ("delay_off_by_one", "rtl/im2c_delay_line.sv", "ram_raddr_q <= ram_waddr_q - delay_q;",
     "ram_raddr_q <= ram_waddr_q - delay_q + 7'd1;", "ie", "+test=stream +seed=1", "due"),
    ("no_zero_fill", "rtl/im2c_delay_line.sv", "zero_1_q <= zeros_left != 7'd0;", "zero_1_q <= 1'b0;",
     "ie", "+test=stream +seed=1", "is not 0"),
    ("count_kept_at_flush", "rtl/im2c_ingress.sv", "if (core_reset || tx_flush_event) begin",
     "if (core_reset) begin", "ie", "+test=reset_tx +seed=4", "due"),
    ("select_ignores_kernel", "rtl/im2c_egress.sv", "(use_cancel_3_q && cancel_valid)",
     "(use_cancel_3_q)", "ie", "+test=stream +seed=1", "was due"),
    ("bypass_short", "rtl/im2c_egress.sv", "raw_valid_3_q <= raw_valid_2_q;",
     "raw_valid_3_q <= raw_valid_1_q;", "ie", "+test=stream +seed=1", "was due"),
    ("index_not_reset", "rtl/im2c_ingress.sv", "rx_port_count_q <= 32'd0;",
     "rx_port_count_q <= rx_port_count_q;", "ie", "+test=reset_rx +seed=5", "not one sent"),
    ("pair_valid_ungated", "rtl/im2c_ingress.sv", "assign pair_valid = delay_valid && !core_reset;",
     "assign pair_valid = delay_valid;", "ie", "+test=reset_core +seed=3", "active in core reset"),
    ("egress_slow", "rtl/im2c_egress.sv", ".pop_enable        (1'b1),",
     ".pop_enable        (!rx_out_tvalid),", "ie", "+test=stream +seed=1", "was due"),
    ("long_synchronizers", "rtl/im2c_sync.sv",
     ("logic [WIDTH-1:0] meta_q;", "  end else begin : g_plain\n    always_ff @(posedge clk) begin\n"
      "      meta_q <= d;\n      q <= meta_q;"),
     ("logic [WIDTH-1:0] meta_q;\n  logic [WIDTH-1:0] extra_q [4];",
      "  end else begin : g_plain\n    always_ff @(posedge clk) begin\n      meta_q <= d;\n"
      "      extra_q[0] <= meta_q;\n      extra_q[1] <= extra_q[0];\n      extra_q[2] <= extra_q[1];\n"
      "      extra_q[3] <= extra_q[2];\n      q <= extra_q[3];"),
     "ie", "+test=stream +seed=1", "latency over 10"),
    ("egress_stuck", "rtl/im2c_egress.sv", ".pop_enable        (1'b1),",
     ".pop_enable        (1'b0),", "ie", "+test=stream +seed=1", "did not leave"),
    ("rx_late_unblock", "rtl/im2c_fifo_flush.sv", "assign blocked = reset || (flag && !done_q) ||",
     "assign blocked = reset || flag ||", "ie", "+test=reset_rx +seed=5", "first cycle after the release"),
    ("rx_out_ungated", "rtl/im2c_fifo_read_side.sv", "assign read_valid = landing_valid_q && !reset;",
     "assign read_valid = landing_valid_q;", "ie", "+test=reset_rx +seed=5", "in RX reset"),
    ("tx_beat_in_reset", "rtl/im2c_fifo_write_side.sv", ".reset       (reset),", ".reset       (1'b0),",
     "ie", "+test=reset_tx +seed=4", "taken in reset reached the filter"),
    ("rx_beat_in_reset", "rtl/im2c_fifo_write_side.sv", ".reset       (reset),", ".reset       (1'b0),",
     "ie", "+test=reset_rx +seed=5", ("taken in reset reached the core", "was taken in reset")),
    ("rx_valid_ungated", "rtl/im2c_fifo_read_side.sv", "assign read_valid = landing_valid_q && !reset;",
     "assign read_valid = landing_valid_q;", "ie", "+test=reset_core +seed=3", "rx_valid in core reset"),
    ("rx_swapped", "rtl/im2c_fifo_read_side.sv", "ram_raddr <= read_bin_q[ADDR_WIDTH-1:0];",
     "ram_raddr <= read_bin_q[ADDR_WIDTH-1:0] ^ 1'b1;", "ie", "+test=stream +seed=1", "RX index 0 after"),
    # the egress FIFO alone has 32-bit words
    ("egress_repeats", "rtl/im2c_fifo_read_side.sv", "landing_valid_q <= rdata_valid_q && !blocked;",
     "landing_valid_q <= (rdata_valid_q || (landing_valid_q && WIDTH == 32)) && !blocked;", "ie", "+test=reset_rx +seed=5",
     "not expected"),
    ("count_step", "rtl/im2c_ingress.sv", "tx_read_count_q <= tx_read_count_q + 32'd1;",
     "tx_read_count_q <= tx_read_count_q + 32'd2;", "ie", "+test=stream +seed=1", "with read count"),
    ("egress_stale", "rtl/im2c_fifo_flush.sv", "assign clear = (far_flag_sync && !reset) ||",
     "assign clear =", "ie", "+test=reset_core +seed=3", ("is stale", "TX pair")),
    ("tx_drops_lost", "rtl/im2c_fifo_write_side.sv", "drop_toggle <= !drop_toggle;",
     "drop_toggle <= drop_toggle;", "ie", "+test=tx_overflow +seed=2 +tx_ps=5000", ("no TX drop", "drops of")),
    ("pair_corrupt", "rtl/im2c_delay_line.sv", "ram_wdata_q <= in_data;", "ram_wdata_q <= in_data ^ 64'd2;",
     "ie", "+test=stream +seed=1", "corrupt pair"),
    ("rx_index_skip", "rtl/im2c_fifo_read_side.sv", "ram_ren <= pop;",
     "ram_ren <= pop && read_bin_q[3:0] != 4'd5;", "ie", "+test=stream +seed=1", "was due"),
]


def build(name, root, work, extra=()):
    top, files = BENCHES[name]
    os.makedirs(work, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "1",
               "--top-module", top, "-Mdir", work, "-o", top] + list(extra) + \
              [os.path.join(root, f) for f in files]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit("build of %s failed" % name)
    return os.path.join(work, top)


def run(binary, plusargs):
    result = subprocess.run([binary] + plusargs.split(), capture_output=True, text=True, cwd=ROOT,
                            timeout=900)
    return result.returncode, result.stdout + result.stderr


def binaries(root, work, threads):
    jobs = [(name, name, ()) for name in BENCHES]
    jobs += [(name + "_random", name, ("--x-assign", "unique", "--x-initial", "unique")) for name in ("fifo", "ie")]
    with ThreadPoolExecutor(max_workers=threads) as pool:
        built = pool.map(lambda job: (job[0], build(job[1], root, os.path.join(work, job[0]), job[2])), jobs)
        return dict(built)


def bench_runs(threads):
    found = binaries(ROOT, BUILD, threads)
    passed = failed = 0
    for bench, plusargs in RUNS:
        code, output = run(found[bench], plusargs)
        ok = code == 0 and "UNIT PASS" in output
        lines = [line for line in output.splitlines() if "UNIT" in line or "latency" in line]
        print("%s %s %s: %s" % ("pass" if ok else "FAIL", bench, plusargs, " / ".join(lines)))
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def plant(fault):
    name, path, text, replacement, bench, plusargs, message = fault
    edits = list(zip(text, replacement)) if isinstance(text, tuple) else [(text, replacement)]
    root = os.path.join(BUILD, "faults", name)
    if os.path.exists(root):
        shutil.rmtree(root)
    for folder in ("rtl", "models", "tb"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(root, folder))
    target = os.path.join(root, path)
    with open(target) as handle:
        source = handle.read()
    for old, new in edits:
        if source.count(old) != 1:
            return name, False, "text to replace found %d times" % source.count(old)
        source = source.replace(old, new)
    with open(target, "w") as handle:
        handle.write(source)
    binary = build(bench, root, os.path.join(root, "build"))
    code, output = run(binary, plusargs)
    messages = message if isinstance(message, tuple) else (message,)
    caught = code != 0 and "UNIT FAIL" in output and all(text in output for text in messages)
    first = next((line.strip() for line in output.splitlines()
                  if any(text in line for text in messages)), "")
    return name, caught, first


def fault_runs(threads):
    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(plant, FAULTS))
    passed = failed = 0
    for name, caught, first in results:
        print("%s %s: %s" % ("caught" if caught else "MISSED", name, first))
        passed += caught
        failed += not caught
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--files", choices=sorted(BENCHES), help="print a bench's top and files, and stop")
    arguments = parser.parse_args()
    if arguments.files:
        top, files = BENCHES[arguments.files]
        print("\n".join([top] + files))
        sys.exit(0)
    ok = fault_runs(arguments.threads) if arguments.faults else bench_runs(arguments.threads)
    sys.exit(0 if ok else 1)
