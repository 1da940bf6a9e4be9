#!/usr/bin/env python3
"""Top-level cases of the host port: a short swath configured over RGMII, and host frames with the replies
that the reference model of tests/cases/host/make_frames.py expects."""

import argparse
import json
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "host"))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import gen_cases  # noqa: E402
import gen_reset_cases  # noqa: E402
import make_frames as frames  # noqa: E402
from la_model import regs  # noqa: E402
from la_model.files import read_regs  # noqa: E402

ROWS = 24
STEPS_NS = 40000
TAIL_NS = 40000
STEP_PORT = 50100
ID_VALUE = 0x4C413031
DROPS = 0x110

# register bank values after a reset, so that the swath needs few writes over RGMII
RESET_VALUES = {regs.SEAM_DX_LIMIT: 128, regs.PIXEL_SLOPE: 492, regs.SLEW_RATE: 0x00045E7B}
RESET_VALUES.update({regs.STAGGER + b: 0 for b in range(16)})
RESET_VALUES.update({regs.OFFSET + b: 0 for b in range(16)})
RESET_VALUES.update({regs.GAIN + b: 0x4000 for b in range(16)})


class TopPort(frames.Port):
    """The reference model with the register bank behind the host port in place of the unit test's stand-in."""

    def read(self, address):
        if DROPS <= address < DROPS + 8:
            return self.drops[address - DROPS]
        if address == 0x000:
            return ID_VALUE
        if address == regs.SOFT_RESET:
            # the proc bit and the eth bit clear themselves
            return self.registers.get(address, 0) & ~0x60
        if address in self.registers:
            return self.registers[address]
        if 0x100 <= address <= 0x105:
            return frames.initial_value(address)
        if address in regs.RESET_VALUES:
            return regs.RESET_VALUES[address]
        raise ValueError(f"no model value for register {address:03x}")


class Steps(frames.Scenario):
    def __init__(self, folder, writes, at_ns=STEPS_NS):
        super().__init__(folder)
        self.port = TopPort()
        self.port.registers = {address: data for _, address, data in writes if address != regs.CONTROL}
        self.step("at", at_ns)

    def write(self, frame, name):
        self.count += 1
        file_name = "frame_%02d_%s.hex" % (self.count, name)
        with open(os.path.join(self.folder, file_name), "w") as handle:
            handle.write("%d\n" % len(frame))
            handle.write("".join("%02x\n" % b for b in frame))
        return file_name

    def test(self, name):
        self.step("#", name)

    def drops(self):
        # the testbench reads the counters and compares their increase since the first step, because frames
        # sent while the port starts up may already be counted
        self.step("drops_delta", *self.port.drops)

    def host(self, sequence, operation, entries, **options):
        return frames.request_from(self.port, self.port.host_mac(), self.port.host_ip(), sequence, operation,
                                   entries, source_port=options.pop("source_port", STEP_PORT), **options)

    def other(self, sequence, operation, entries):
        return frames.other_request(self.port, sequence, operation, entries)


def arp_case(s):
    s.test("ARP request for the own IP is answered, one for another IP is not for us")
    s.send(frames.ethernet(frames.BROADCAST, frames.HOST_MAC, 0x0806,
                           frames.arp(1, frames.HOST_MAC, frames.HOST_IP, b"\x00" * 6, frames.OWN_IP)), "arp")
    s.send(frames.ethernet(frames.BROADCAST, frames.HOST_MAC, 0x0806,
                           frames.arp(1, frames.HOST_MAC, frames.HOST_IP, b"\x00" * 6, frames.OTHER_IP)),
           "arp_other")
    s.drops()


def registers_case(s):
    s.test("writes from the configured host and their read back")
    s.send(s.host(1, 2, [(regs.FILL_VALUE, 0x5A), (regs.SEAM_DX_LIMIT, 0x0C0)]), "write")
    s.step("accesses", 2)
    s.send(s.host(2, 1, [(regs.FILL_VALUE, 0), (regs.SEAM_DX_LIMIT, 0), (0x000, 0), (0x102, 0)]), "read_back")
    s.step("accesses", 4)


def bad_frames_case(s):
    s.test("bad FCS, bad IPv4 header checksum and bad UDP checksum are dropped and counted")
    frame = s.host(3, 2, [(regs.FILL_VALUE, 0x77)])
    s.send(frame[:-4] + bytes([frame[-4] ^ 0x01]) + frame[-3:], "bad_fcs")
    payload = frames.request(4, 2, [(regs.FILL_VALUE, 0x78)])
    segment = frames.udp(frames.HOST_IP, frames.OWN_IP, STEP_PORT, frames.PORT, payload)
    s.send(frames.ethernet(frames.OWN_MAC, frames.HOST_MAC, 0x0800,
                           frames.ipv4(frames.HOST_IP, frames.OWN_IP, segment, bad_checksum=True)), "bad_ipv4")
    s.send(s.host(5, 2, [(regs.FILL_VALUE, 0x79)], mode="bad"), "bad_udp")
    s.step("accesses", 0)
    s.send(s.host(6, 1, [(regs.FILL_VALUE, 0)]), "unchanged")
    s.step("accesses", 1)
    s.drops()


def other_source_case(s):
    s.test("a write from another machine is dropped and counted, its read is answered")
    s.send(s.host(1, 2, [(regs.FILL_VALUE, 0x21)]), "host_write")
    s.send(s.other(7, 2, [(regs.FILL_VALUE, 0xDE)]), "other_write")
    s.step("accesses", 1)
    s.send(s.other(8, 1, [(regs.FILL_VALUE, 0), (0x103, 0)]), "other_read")
    s.step("accesses", 2)
    s.drops()


def replay_case(s):
    s.test("a retransmission is answered from the stored reply, a restarted tool is executed, and a write "
           "of HOST_IP clears the stored reply")
    original = s.host(20, 2, [(regs.FILL_VALUE, 0x31)])
    s.send(original, "original")
    s.step("accesses", 1)
    s.send(original, "retransmission")
    s.step("accesses", 0)
    s.send(s.host(20, 2, [(regs.FILL_VALUE, 0x32)]), "restarted")
    s.step("accesses", 1)
    s.send(s.other(9, 1, [(regs.FILL_VALUE, 0)]), "other_read")
    s.step("accesses", 1)
    stored = s.host(21, 1, [(regs.FILL_VALUE, 0)])
    s.send(stored, "stored_read")
    s.send(stored, "stored_again")
    s.step("accesses", 1)
    host_write = s.host(22, 2, [(0x103, int.from_bytes(frames.HOST_IP, "big"))])
    s.send(host_write, "host_ip_write")
    s.send(host_write, "host_ip_again")
    s.step("accesses", 1)
    s.send(stored, "after_host_write")
    s.step("accesses", 1)


def mdio_case(s):
    s.test("clause 22 write and read on the PHY management pins")
    s.send(s.host(60, 2, [(frames.MDIO_COMMAND, (1 << 21) | (4 << 16) | 0x1DE1)]), "mdio_write")
    s.step("wait", 40)
    s.step("mdio_check", 1, 4, "1de1")
    s.step("mdio_set", 1, 2, "0141")
    s.send(s.host(61, 2, [(frames.MDIO_COMMAND, (1 << 26) | (1 << 21) | (2 << 16))]), "mdio_read")
    s.step("wait", 40)
    s.port.mdio_data = 0x0141
    s.send(s.host(62, 1, [(frames.MDIO_DATA, 0)]), "mdio_result")
    s.step("accesses", 0)


def soft_reset_case(s):
    s.test("SOFT_RESET bit 5 resets both eth domains after its reply, and the retransmission of the lost reply is "
           "answered from the stored reply")
    reset = s.host(70, 2, [(regs.SOFT_RESET, 0x20)])
    s.send(reset, "soft_reset")
    s.step("reset_after_reply", 0.3)
    s.step("accesses", 1)
    # the host takes the reply as lost and sends the request again once the port has restarted
    s.step("wait", 10)
    s.send(reset, "retransmission")
    s.step("accesses", 0)
    s.send(s.host(71, 1, [(regs.SOFT_RESET, 0), (0x000, 0)]), "read_back")
    s.step("accesses", 2)


def proc_reset_case(s):
    s.test("SOFT_RESET bit 6 answered with status 0 and the data written, and FILL_VALUE read back at its reset "
           "value")
    s.send(s.host(80, 2, [(regs.FILL_VALUE, 0x5A)]), "fill_value")
    s.step("accesses", 1)
    s.send(s.host(81, 2, [(regs.SOFT_RESET, 0x40)]), "proc_reset")
    s.step("accesses", 1)
    s.port.proc_reset()
    s.step("wait", 1)
    s.send(s.host(82, 1, [(regs.FILL_VALUE, 0)]), "read_back")
    s.step("accesses", 1)


def after_steps(folder, writes):
    """The swath of PROC_RESET_CASE, configured once its steps are over. Its grid origin moves with the stage,
    and it has a single row, so that it ends within the shared stimulus."""
    shift = (gen_reset_cases.stage_y(os.path.join(folder, "pos.txt"), CONFIG_NS)
             - gen_reset_cases.stage_y(os.path.join(folder, "pos.txt"), gen_cases.START_NS))
    moved = []
    for _, address, data in writes:
        if address == regs.Y_ORIGIN:
            data = (data + shift) & 0xFFFFFFF
        elif address == regs.SWATH_ROWS:
            data = PROC_RESET_ROWS
        moved.append((CONFIG_NS + 100 * len(moved), address, data))
    return moved


# every case runs the same swath, and the first one holds its stimulus
SEED = 40
CASES = {
    "host_arp": ("ARP for the own IP answered and for another IP counted as not for us", arp_case),
    "host_registers": ("register writes from the configured host and their read back", registers_case),
    "host_bad_frames": ("frames with a bad FCS, IPv4 header checksum or UDP checksum dropped and counted",
                        bad_frames_case),
    "host_other_source": ("a write from another source dropped and counted while its read is answered",
                          other_source_case),
    "host_replay": ("stored reply for a retransmission, a restarted tool and a write of HOST_IP", replay_case),
    "host_mdio": ("MDIO write and read against the PHY model", mdio_case),
    "host_soft_reset": ("SOFT_RESET bit 5 after its reply, and the retransmission answered from the stored reply",
                        soft_reset_case),
    "host_proc_reset": ("SOFT_RESET bit 6 over RGMII answered with status 0, and the reset applied",
                        proc_reset_case),
}
STIMULUS = "host_arp"

# The proc reset would undo a swath set up before it, so that case runs its steps as soon as the port answers
# and sends the settings and START later.
PROC_RESET_CASE = "host_proc_reset"
PROC_RESET_STEPS_NS = 20000
CONFIG_NS = 50000
PROC_RESET_ROWS = 1


def build(name, out):
    description, steps = CASES[name]
    info = gen_cases.base(name, description, SEED, [0] * 16, swath_rows=ROWS)
    info["offsets"] = [0] * 16
    info["gains"] = [0x4000] * 16
    folder = os.path.join(out, name)
    gen_cases.build(info, folder)
    if name != STIMULUS:
        for file_name in ("beam.txt", "pos.txt"):
            shared = os.path.join(out, STIMULUS, file_name)
            if not os.path.isfile(shared):
                raise SystemExit(f"{shared}: missing, write {STIMULUS} first")
            os.remove(os.path.join(folder, file_name))
            os.symlink(os.path.join("..", STIMULUS, file_name), os.path.join(folder, file_name))

    # the writes that keep a reset value are left out, so that START reaches the core before the links lock
    writes = [(t, a, d) for t, a, d in read_regs(os.path.join(folder, "regs.txt")) if RESET_VALUES.get(a) != d]
    if name == PROC_RESET_CASE:
        writes = after_steps(folder, writes)
    with open(os.path.join(folder, "regs.txt"), "w") as handle:
        handle.write(f"# written by tests/cases/host_cases.py\n")
        handle.writelines(f"{t} {a:03x} {d:08x}\n" for t, a, d in writes)

    if name == PROC_RESET_CASE:
        s = Steps(folder, [], PROC_RESET_STEPS_NS)
    else:
        s = Steps(folder, writes)
    steps(s)
    with open(os.path.join(folder, "host_steps.txt"), "w") as handle:
        handle.write("\n".join(s.lines) + "\n")

    with open(os.path.join(folder, "case.json")) as handle:
        info = json.load(handle)
    info["register_path"] = "rgmii"
    info["end_ns"] = info["duration_ns"] + TAIL_NS
    if name == PROC_RESET_CASE:
        info["host_proc_resets"] = 1
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(info, handle, indent=1)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=HERE)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    names = arguments.names or [STIMULUS] + sorted(set(CASES) - {STIMULUS})
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        if os.path.isdir(os.path.join(arguments.out, name)):
            shutil.rmtree(os.path.join(arguments.out, name))
        build(name, arguments.out)
        print(f"wrote {os.path.join(arguments.out, name)}")


if __name__ == "__main__":
    main()
