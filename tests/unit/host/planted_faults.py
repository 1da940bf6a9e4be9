#!/usr/bin/env python3
"""Runs the host port testbench on copies of the RTL, each with one planted
fault, and fails unless the test named for the fault fails."""

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys

# test that must fail, file, original text, planted text
FAULTS = [
    ("outputs_after_reset", "host_bus_master.sv", "      reg_valid <= 1'b0;\n      live      <= 1'b0;",
     "      live      <= 1'b0;"),
    ("arp_request", "host_tx.sv", "6'd21:   return 8'h02;", "6'd21:   return 8'h01;"),
    ("good_read", "host_rx_filter.sv", "count <= 8'd64", "count <= 8'd3"),
    ("good_write", "host_bus_master.sv", "reg_wdata <= write_data;", "reg_wdata <= write_data ^ 32'd1;"),
    ("read_from_other", "host_engine.sv", "else if (fields[15:8] == 8'd2 && !from_host) begin",
     "else if (!from_host) begin"),
    ("write_from_other", "host_engine.sv", "else if (fields[15:8] == 8'd2 && !from_host) begin",
     "else if (1'b0 && !from_host) begin"),
    ("bad_fcs", "host_rx_mac.sv", "frame_good   <= !error && crc == RESIDUE;", "frame_good   <= !error;"),
    ("receive_error", "host_rx_mac.sv", "if (rx_er)\n              error <= 1'b1;",
     "if (1'b0)\n              error <= 1'b1;"),
    ("bad_ipv4_checksum", "host_rx_filter.sv", "!(j_ip_format && j_ip_good && j_long_enough)",
     "!(j_ip_format && j_long_enough)"),
    ("bad_udp_checksum", "host_rx_filter.sv", "j_udp_good <= j_checksum_zero ||", "j_udp_good <= 1'b1 ||"),
    ("udp_checksum_zero", "host_rx_filter.sv", "j_udp_good <= j_checksum_zero ||", "j_udp_good <= 1'b0 ||"),
    ("runt", "host_rx_filter.sv", "j_runt          <= length < 11'd64;", "j_runt          <= length < 11'd40;"),
    ("not_for_us", "host_rx_filter.sv", "protocol == 8'd17 && to_own_ip &&", "protocol == 8'd17 &&"),
    ("bad_request", "host_rx_filter.sv", "status_zero && addresses_low;", "status_zero;"),
    ("retransmission", "host_engine.sv", "cache_match <= {cache_valid, cache_bytes};",
     "cache_match <= {1'b0, cache_bytes};"),
    ("restarted_tool", "host_engine.sv", "assign request_key = {fields[127:16], crc};",
     "assign request_key = {fields[127:16], cache_crc};"),
    ("host_address_clears", "host_engine.sv", "if (host_address_written || reply_clear)",
     "if (reply_clear)"),
    ("host_handover", "host_engine.sv", "assign cache_key   = {cache_mac, cache_ip,",
     "assign cache_key   = {host_mac, host_ip,"),
    ("register_timeout", "host_engine.sv", "if (bus_read_data[33:32] == STATUS_TIMEOUT)",
     "if (1'b0)"),
    ("overrun", "host_frame_queue.sv", "assign rx_free  = !rx_clear && occupied != 2'd2;",
     "assign rx_free  = !rx_clear;"),
    ("own_address_change", "host_port.sv", ".own_ip        (source_ip),", ".own_ip        (tx_own_ip),"),
    ("mdio_write", "host_mdio.sv", "2'b10, command[15:0]}", "2'b11, command[15:0]}"),
    ("mdio_busy", "host_engine.sv", "                if (mdio_busy)", "                if (1'b0)"),
    ("mdio_read", "host_mdio.sv", "read_data <= {read_data[14:0], mdio_seen};",
     "read_data <= {read_data[14:0], !mdio_seen};"),
    ("phy_reset", "host_engine.sv", "phy_reset_wanted <= phy_reset_wanted || entry_word[0];",
     "phy_reset_wanted <= phy_reset_wanted;"),
    ("proc_reset_refused", "host_engine.sv",
     "else if (status == STATUS_OK)\n                status <= STATUS_REFUSED;",
     "else if (status == STATUS_OK)\n                status <= STATUS_OK;"),
    ("receive_reset", "host_config_sync.sv", "else if (src_zero)\n      resend <= 1'b1;",
     "else if (1'b0)\n      resend <= 1'b1;"),
    ("transmit_reset", "host_tx.sv", "      phase <= QUIET;\n      done  <= 1'b0;\n    end else begin",
     "      done  <= 1'b0;\n    end else begin"),
    ("transmit_reset_open_access", "host_bus_master.sv", "if (live && !request) begin", "if (1'b1) begin"),
    ("proc_reset_mid_request", "host_port.sv", ".dst_rst        (proc_reset),", ".dst_rst        (1'b0),"),
]


def run(index, fault, args):
    test, file_name, original, planted = fault
    folder = os.path.join(args.build, "fault_%02d_%s" % (index, test))
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.rtl, os.path.join(folder, "rtl"))
    path = os.path.join(folder, "rtl", file_name)
    with open(path) as handle:
        text = handle.read()
    if text.count(original) != 1:
        return test, "not planted: the original text occurs %d times in %s" % (text.count(original), file_name)
    with open(path, "w") as handle:
        handle.write(text.replace(original, planted))
    sources = [os.path.join(folder, "rtl", "host_pkg.sv")] + args.library + sorted(
        p for p in glob.glob(os.path.join(folder, "rtl", "host_*.sv")) if not p.endswith("host_pkg.sv")) + args.extra
    image = os.path.join(folder, "tb.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "tb_host_port"] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        return test, "does not build: " + build.stderr.strip().splitlines()[-1]
    sim = subprocess.run(["vvp", "-n", image, "+frames=" + args.frames], capture_output=True, text=True,
                         timeout=900)
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write(sim.stdout)
    if not re.search(r"^\d+ passed, \d+ failed$", sim.stdout, re.M):
        return test, "not run: the testbench did not finish"
    if re.search(r"^FAIL %s\b" % re.escape(test), sim.stdout, re.M):
        return test, "caught"
    return test, "missed"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True, help="folder of the host port RTL")
    parser.add_argument("--frames", required=True, help="folder written by make_frames.py")
    parser.add_argument("--build", required=True)
    parser.add_argument("--library", nargs="+", required=True, help="rtl/lib sources")
    parser.add_argument("--extra", nargs="+", required=True, help="I/O cells, models and testbench")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=[], help="run the faults of these tests alone")
    args = parser.parse_args()

    chosen = [(i, f) for i, f in enumerate(FAULTS) if not args.only or f[0] in args.only]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: run(item[0], item[1], args), chosen))

    missed = 0
    for test, outcome in results:
        print("%-24s %s" % (test, outcome))
        if not outcome.startswith("caught"):
            missed += 1
    print("%d faults caught, %d not caught" % (len(results) - missed, missed))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
