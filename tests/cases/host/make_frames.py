#!/usr/bin/env python3
"""Frames and step list for the host port testbench, with the expected replies
from a reference model that computes its own checksums and CRCs."""

import argparse
import binascii
import os
import struct
import zlib

OWN_MAC = bytes.fromhex("0200004C4101")
OWN_IP = bytes([192, 168, 10, 2])
HOST_MAC = bytes.fromhex("0200004C41FE")
HOST_IP = bytes([192, 168, 10, 1])
OTHER_MAC = bytes.fromhex("020000000033")
OTHER_IP = bytes([192, 168, 10, 77])
BROADCAST = b"\xff" * 6
PORT = 0x4C41
HOST_PORT = 50000

DROP_FCS, DROP_IPV4, DROP_UDP, DROP_REQUEST, DROP_SOURCE, DROP_OTHER, DROP_OVERRUN, DROP_RUNT = range(8)

SLOW_ADDRESS = 0x0C5
EXPIRED_ADDRESS = 0x0C6
MDIO_COMMAND, MDIO_DATA, PHY_RESET = 0x118, 0x119, 0x11A
SOFT_RESET = 0x006
ETH_RESET = 0x20


def initial_value(address):
    fixed = {
        SOFT_RESET: 0, 0x100: 0x0200, 0x101: 0x004C4101, 0x102: 0xC0A80A02,
        0x103: 0xC0A80A01, 0x104: 0x0200, 0x105: 0x004C41FE,
    }
    return fixed.get(address, 0x5A000000 ^ (address << 16) ^ address)


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return (~ones_sum(data)) & 0xFFFF


def ethernet(destination, source, ethertype, payload, bad_fcs=False):
    frame = destination + source + struct.pack("!H", ethertype) + payload
    frame = frame + b"\x00" * max(0, 60 - len(frame))
    fcs = zlib.crc32(frame) & 0xFFFFFFFF
    if bad_fcs:
        fcs ^= 0x00010000
    return frame + struct.pack("<I", fcs)


def ipv4(source, destination, payload, protocol=17, ident=0x1234, flags=0x4000,
         bad_checksum=False, first=0x45):
    header = struct.pack("!BBHHHBBH4s4s", first, 0, 20 + len(payload), ident, flags, 64,
                         protocol, 0, source, destination)
    value = checksum(header)
    if bad_checksum:
        value ^= 0x0100
    return header[:10] + struct.pack("!H", value) + header[12:] + payload


def udp(source_ip, destination_ip, source_port, destination_port, payload, mode="good"):
    length = 8 + len(payload)
    header = struct.pack("!HHHH", source_port, destination_port, length, 0)
    pseudo = source_ip + destination_ip + struct.pack("!BBH", 0, 17, length)
    value = checksum(pseudo + header + payload)
    if value == 0:
        value = 0xFFFF
    if mode == "zero":
        value = 0
    elif mode == "bad":
        value ^= 0x0040
    return header[:6] + struct.pack("!H", value) + payload


def request(sequence, operation, entries, count=None, magic=0x4C41, status=0):
    if count is None:
        count = len(entries)
    body = struct.pack("!HHBBH", magic, sequence, operation, count, status)
    for address, data in entries:
        body += struct.pack("!II", address, data)
    return body


def arp(operation, sender_mac, sender_ip, target_mac, target_ip):
    return struct.pack("!HHBBH6s4s6s4s", 1, 0x0800, 6, 4, operation,
                       sender_mac, sender_ip, target_mac, target_ip)


class Port:
    """Reference model of the host port and of the register bank behind it."""

    def __init__(self):
        self.registers = {}
        self.drops = [0] * 8
        self.cache = None
        self.mdio_command = 0
        self.mdio_data = 0

    def read(self, address):
        return self.registers.get(address, initial_value(address))

    def own_mac(self):
        return struct.pack("!HI", self.read(0x100) & 0xFFFF, self.read(0x101))

    def own_ip(self):
        return struct.pack("!I", self.read(0x102))

    def host_mac(self):
        return struct.pack("!HI", self.read(0x104) & 0xFFFF, self.read(0x105))

    def host_ip(self):
        return struct.pack("!I", self.read(0x103))

    def proc_reset(self):
        self.registers = {}
        self.cache = None

    def eth_reset(self, requested=True):
        """An eth_tx reset, with eth_rx as well when the port requested it. Only
        the port's own request keeps the stored reply."""
        self.registers[SOFT_RESET] = self.registers.get(SOFT_RESET, 0) & ~ETH_RESET
        if requested:
            self.drops = [0] * 8
        else:
            self.cache = None

    def reply_frame(self, peer_mac, peer_ip, peer_port, payload, source_mac, source_ip):
        segment = udp(source_ip, peer_ip, PORT, peer_port, payload)
        return ethernet(peer_mac, source_mac, 0x0800, ipv4(source_ip, peer_ip, segment, ident=0))

    def receive(self, frame, rx_error=False, overrun=False):
        """Returns the expected reply (or None) and counts drops."""
        if len(frame) < 64:
            return self.drop(DROP_RUNT)
        if rx_error or zlib.crc32(frame[:-4]) & 0xFFFFFFFF != struct.unpack("<I", frame[-4:])[0]:
            return self.drop(DROP_FCS)
        destination, source, ethertype = frame[0:6], frame[6:12], struct.unpack("!H", frame[12:14])[0]
        own_mac, own_ip = self.own_mac(), self.own_ip()
        if not (destination == own_mac or (destination == BROADCAST and ethertype == 0x0806)):
            return self.drop(DROP_OTHER)
        if ethertype == 0x0806:
            body = frame[14:42]
            if body[:8] != bytes.fromhex("0001080006040001") or body[24:28] != own_ip:
                return self.drop(DROP_OTHER)
            if overrun:
                return self.drop(DROP_OVERRUN)
            sender_mac, sender_ip = body[8:14], body[14:18]
            return ethernet(sender_mac, own_mac, 0x0806, arp(2, own_mac, own_ip, sender_mac, sender_ip))
        if ethertype != 0x0800:
            return self.drop(DROP_OTHER)
        header = frame[14:34]
        total = struct.unpack("!H", header[2:4])[0]
        flags = struct.unpack("!H", header[6:8])[0]
        if (header[0] != 0x45 or flags & 0xBFFF or checksum(header) != 0 or total < 20
                or len(frame) - 18 < total):
            return self.drop(DROP_IPV4)
        if header[9] != 17 or header[16:20] != own_ip:
            return self.drop(DROP_OTHER)
        segment = frame[34:14 + total]
        source_port, destination_port, length, udp_checksum = struct.unpack("!HHHH", segment[:8])
        if destination_port != PORT:
            return self.drop(DROP_OTHER)
        if length < 8 or length != total - 20:
            return self.drop(DROP_UDP)
        pseudo = header[12:16] + header[16:20] + struct.pack("!BBH", 0, 17, length)
        if udp_checksum != 0 and ones_sum(pseudo + segment[:length]) != 0xFFFF:
            return self.drop(DROP_UDP)
        payload = segment[8:length]
        if len(payload) < 8 or payload[0:2] != b"\x4c\x41":
            return self.drop(DROP_REQUEST)
        sequence, operation, count, status = struct.unpack("!HBBH", payload[2:8])
        addresses = [struct.unpack("!I", payload[8 + 8 * i:12 + 8 * i])[0]
                     for i in range((len(payload) - 8) // 8)]
        good = (operation in (1, 2) and 1 <= count <= 64 and len(payload) == 8 + 8 * count
                and status == 0 and all(a < 0x1000 for a in addresses))
        if overrun:
            return self.drop(DROP_OVERRUN if good else DROP_REQUEST)
        source_mac, source_ip = own_mac, own_ip
        if not good:
            self.drops[DROP_REQUEST] += 1
            reply = struct.pack("!HHBBH", 0x4C41, sequence, (operation | 0x80) & 0xFF, count, 3)
            return self.reply_frame(source, header[12:16], source_port, reply, source_mac, source_ip)
        # the stored reply answers the machine that sent the stored request,
        # ahead of the host filter
        key = (sequence, source_port, binascii.crc_hqx(payload, 0xFFFF), source, header[12:16])
        if self.cache is not None and self.cache[0] == key:
            return self.reply_frame(source, header[12:16], source_port, self.cache[1], source_mac, source_ip)
        from_host = source == self.host_mac() and header[12:16] == self.host_ip()
        if operation == 2 and not from_host:
            return self.drop(DROP_SOURCE)
        if from_host:
            self.cache = None
        reply_status = 0
        entries = []
        refused = False
        management_started = False
        for i in range(count):
            address, data = struct.unpack("!II", payload[8 + 8 * i:16 + 8 * i])
            if operation == 2:
                if address == MDIO_COMMAND and management_started:
                    # a management frame of this request is still under way
                    reply_status = max(reply_status, 1)
                elif address == MDIO_COMMAND:
                    self.mdio_command = data & 0x7FFFFFF
                    management_started = True
                elif address == SOFT_RESET:
                    # a write with bit 5 clear leaves a pending eth reset request
                    self.registers[address] = data | (self.registers.get(address, 0) & ETH_RESET)
                elif address not in (MDIO_DATA, PHY_RESET):
                    self.registers[address] = data
                entries.append((address, data))
            else:
                # an access after one that the port gave up is refused until
                # the late answer arrives, which the testbench makes longer
                # than one more access
                if refused:
                    value = 0
                    refused = False
                elif address == SLOW_ADDRESS:
                    reply_status = 2
                    refused = True
                    value = 0
                elif address == EXPIRED_ADDRESS:
                    reply_status = 2
                    value = 0
                elif address == MDIO_COMMAND:
                    value = self.mdio_command
                elif address == MDIO_DATA:
                    value = self.mdio_data
                elif address == PHY_RESET:
                    value = 0
                else:
                    value = self.read(address)
                entries.append((address, value))
        reply = request(sequence, operation | 0x80, entries, status=reply_status)
        if from_host:
            self.cache = (key, reply)
        return self.reply_frame(source, header[12:16], source_port, reply, source_mac, source_ip)

    def drop(self, cause):
        self.drops[cause] += 1
        return None


class Scenario:
    def __init__(self, folder):
        self.folder = folder
        self.lines = []
        self.count = 0
        self.port = Port()

    def write(self, frame, name):
        self.count += 1
        file_name = "%03d_%s.hex" % (self.count, name)
        with open(os.path.join(self.folder, file_name), "w") as handle:
            handle.write("%d\n" % len(frame))
            handle.write("".join("%02x\n" % b for b in frame))
        return file_name

    def step(self, *words):
        self.lines.append(" ".join(str(w) for w in words))

    def test(self, name):
        self.step("test", name)

    def send(self, frame, name, rx_error_at=-1, overrun=False, expect=True, timeout=60):
        """Sends a frame and expects exactly what the model answers."""
        self.step("send", self.write(frame, name), rx_error_at)
        reply = self.port.receive(frame, rx_error=rx_error_at >= 0, overrun=overrun)
        if expect:
            self.expect(reply, name, timeout)
        return reply

    def expect(self, reply, name, timeout=60):
        if reply is None:
            self.step("quiet", 20)
        else:
            self.step("expect", self.write(reply, name + "_reply"), timeout)

    def drops(self):
        self.step("drops", *self.port.drops)


def request_from(port, mac, ip, sequence, operation, entries, source_port=HOST_PORT, mode="good", **fields):
    payload = request(sequence, operation, entries, **fields)
    segment = udp(ip, port.own_ip(), source_port, PORT, payload, mode)
    return ethernet(port.own_mac(), mac, 0x0800, ipv4(ip, port.own_ip(), segment))


def host_request(port, sequence, operation, entries, **options):
    return request_from(port, port.host_mac(), port.host_ip(), sequence, operation, entries, **options)


def other_request(port, sequence, operation, entries, source_port=40000):
    payload = request(sequence, operation, entries)
    segment = udp(OTHER_IP, port.own_ip(), source_port, PORT, payload)
    return ethernet(port.own_mac(), OTHER_MAC, 0x0800, ipv4(OTHER_IP, port.own_ip(), segment))


def scenario(folder):
    s = Scenario(folder)
    p = s.port

    s.test("outputs_after_reset")
    s.step("known_outputs")

    s.test("arp_request")
    s.send(ethernet(BROADCAST, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, b"\x00" * 6, OWN_IP)), "arp")
    s.send(ethernet(BROADCAST, HOST_MAC, 0x0806, arp(1, HOST_MAC, HOST_IP, b"\x00" * 6, OTHER_IP)),
           "arp_other")
    s.drops()

    s.test("good_read")
    s.send(host_request(p, 1, 1, [(0x020, 0), (0x021, 0), (0x0F0, 0), (0x002, 0)]), "read")
    s.step("accesses", 4)

    s.test("good_write")
    s.send(host_request(p, 2, 2, [(0x020, 0x11), (0x02F, 0x30)]), "write")
    s.step("core", 0x020, 0x11)
    s.step("core", 0x02F, 0x30)
    s.step("accesses", 2)

    s.test("read_from_other")
    s.send(other_request(p, 7, 1, [(0x020, 0), (0x030, 0)]), "other_read")
    s.step("accesses", 2)

    s.test("write_from_other")
    s.send(other_request(p, 8, 2, [(0x021, 0xDEAD)]), "other_write")
    s.step("core", 0x021, initial_value(0x021))
    s.step("accesses", 0)
    s.drops()

    s.test("bad_fcs")
    frame = host_request(p, 3, 2, [(0x022, 0x77)])
    s.send(frame[:-4] + bytes([frame[-4] ^ 0x01]) + frame[-3:], "bad_fcs")
    s.step("accesses", 0)
    s.drops()

    s.test("receive_error")
    s.send(host_request(p, 3, 2, [(0x022, 0x77)]), "rx_error", rx_error_at=30)
    s.step("accesses", 0)
    s.drops()

    s.test("bad_ipv4_checksum")
    payload = request(4, 1, [(0x020, 0)])
    segment = udp(HOST_IP, OWN_IP, HOST_PORT, PORT, payload)
    s.send(ethernet(OWN_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, OWN_IP, segment, bad_checksum=True)), "bad_ip")
    s.send(ethernet(OWN_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, OWN_IP, segment, flags=0x2000)), "fragment")
    s.send(ethernet(OWN_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, OWN_IP, segment, first=0x46)), "options")
    s.step("accesses", 0)
    s.drops()

    s.test("bad_udp_checksum")
    s.send(host_request(p, 5, 2, [(0x023, 0x99)], mode="bad"), "bad_udp")
    s.step("core", 0x023, initial_value(0x023))
    s.step("accesses", 0)
    s.drops()

    s.test("udp_checksum_zero")
    s.send(host_request(p, 6, 2, [(0x023, 0x55)], mode="zero"), "udp_zero")
    s.step("core", 0x023, 0x55)
    s.step("accesses", 1)

    s.test("runt")
    s.send(ethernet(OWN_MAC, HOST_MAC, 0x0800, b"")[:40], "runt")
    s.drops()

    s.test("not_for_us")
    segment = udp(HOST_IP, OTHER_IP, HOST_PORT, PORT, request(9, 1, [(0x20, 0)]))
    s.send(ethernet(OWN_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, OTHER_IP, segment)), "other_ip")
    segment = udp(HOST_IP, OWN_IP, HOST_PORT, 0x1234, request(9, 1, [(0x20, 0)]))
    s.send(ethernet(OWN_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, OWN_IP, segment)), "other_port")
    segment = udp(HOST_IP, OWN_IP, HOST_PORT, PORT, request(9, 1, [(0x20, 0)]))
    s.send(ethernet(OTHER_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, OWN_IP, segment)), "other_mac")
    s.drops()

    s.test("bad_request")
    s.send(host_request(p, 10, 1, [(0x020, 0)], count=0), "count_zero")
    s.send(host_request(p, 11, 1, [(0x1020, 0)]), "address_high")
    s.send(host_request(p, 12, 1, [(0x020, 0)], magic=0x1234), "bad_magic")
    s.step("accesses", 0)
    s.drops()

    s.test("retransmission")
    frame = host_request(p, 20, 2, [(0x024, 0xAAAA0001), (0x025, 0xAAAA0002)])
    s.send(frame, "original")
    s.step("accesses", 2)
    s.step("poke", 0x024, 0x12345678)
    p.registers[0x024] = 0x12345678
    s.send(frame, "again")
    s.step("core", 0x024, 0x12345678)
    s.step("accesses", 0)

    s.test("restarted_tool")
    s.send(host_request(p, 1, 2, [(0x026, 0x0000000A)], source_port=50001), "first_run")
    s.step("accesses", 1)
    s.send(host_request(p, 1, 2, [(0x026, 0x0000000B)], source_port=50001), "second_run")
    s.step("core", 0x026, 0x0B)
    s.step("accesses", 1)
    s.send(host_request(p, 1, 2, [(0x026, 0x0000000B)], source_port=50002), "new_port")
    s.step("accesses", 1)

    s.test("host_address_clears")
    frame = host_request(p, 30, 1, [(0x027, 0)])
    s.send(frame, "cached")
    s.step("accesses", 1)
    s.step("host_event")
    p.cache = None
    s.send(frame, "after_event")
    s.step("accesses", 1)
    frame = host_request(p, 31, 2, [(0x103, 0xC0A80A01)])
    s.send(frame, "host_ip_write")
    s.step("accesses", 1)
    s.send(frame, "host_ip_again")
    s.step("accesses", 0)

    s.test("host_handover")
    handover = host_request(p, 32, 2, [(0x103, 0xC0A80A4D), (0x104, 0x0200), (0x105, 0x00000033)])
    s.send(handover, "handover")
    s.step("accesses", 3)
    assert p.host_mac() == OTHER_MAC and p.host_ip() == OTHER_IP
    s.send(handover, "handover_again")
    s.step("accesses", 0)
    s.send(request_from(p, HOST_MAC, HOST_IP, 33, 2, [(0x02E, 1)]), "former_host_write")
    s.step("accesses", 0)
    s.send(request_from(p, OTHER_MAC, OTHER_IP, 5, 2, [(0x02E, 7)], source_port=40000), "new_host_write")
    s.step("core", 0x02E, 7)
    s.send(request_from(p, OTHER_MAC, OTHER_IP, 6, 2, [(0x103, 0xC0A80A01), (0x104, 0x0200),
                                                       (0x105, 0x004C41FE)], source_port=40000), "hand_back")
    s.step("accesses", 4)
    assert p.host_mac() == HOST_MAC and p.host_ip() == HOST_IP
    s.drops()

    s.test("register_timeout")
    s.send(host_request(p, 39, 1, [(0x028, 0), (EXPIRED_ADDRESS, 0), (0x029, 0)]), "expired")
    s.step("accesses", 3)
    s.send(host_request(p, 40, 1, [(0x028, 0), (SLOW_ADDRESS, 0), (0x029, 0)]), "slow")
    s.step("wait", 5)
    s.send(host_request(p, 41, 1, [(0x02A, 0)]), "after_slow")

    s.test("overrun")
    busy = host_request(p, 42, 1, [(0x060 + i, 0) for i in range(64)])
    s.step("send_only", s.write(busy, "busy"), -1)
    first = p.receive(busy)
    s.step("send_only", s.write(host_request(p, 43, 1, [(0x02B, 0)]), "queued"), -1)
    second = p.receive(host_request(p, 43, 1, [(0x02B, 0)]))
    s.step("send_only", s.write(host_request(p, 44, 1, [(0x02C, 0)]), "overrun"), -1)
    p.receive(host_request(p, 44, 1, [(0x02C, 0)]), overrun=True)
    s.expect(first, "busy")
    s.expect(second, "queued")
    s.step("quiet", 20)
    s.drops()

    s.test("own_address_change")
    new_ip = bytes([192, 168, 10, 9])
    s.send(host_request(p, 50, 2, [(0x102, 0xC0A80A09)]), "own_ip_write")
    s.send(host_request(p, 51, 1, [(0x020, 0)]), "new_ip_read")
    assert p.own_ip() == new_ip
    payload = request(52, 1, [(0x020, 0)])
    segment = udp(HOST_IP, OWN_IP, HOST_PORT, PORT, payload)
    s.send(ethernet(OWN_MAC, HOST_MAC, 0x0800, ipv4(HOST_IP, OWN_IP, segment)), "old_ip_read")
    s.send(host_request(p, 53, 2, [(0x102, 0xC0A80A02)]), "own_ip_restore")
    s.drops()

    s.test("mdio_write")
    s.send(host_request(p, 60, 2, [(MDIO_COMMAND, (3 << 21) | (4 << 16) | 0x1DE1)]), "mdio_write")
    s.step("wait", 40)
    s.step("mdio_check", 3, 4, 0x1DE1)
    s.send(host_request(p, 61, 1, [(MDIO_DATA, 0), (MDIO_COMMAND, 0)]), "mdio_idle")

    s.test("mdio_busy")
    s.send(host_request(p, 65, 2, [(MDIO_COMMAND, (3 << 21) | (5 << 16) | 0x0101),
                                   (MDIO_COMMAND, (3 << 21) | (6 << 16) | 0x0202)]), "mdio_twice")
    s.step("wait", 40)
    s.step("mdio_check", 3, 5, 0x0101)
    s.step("mdio_check", 3, 6, 0xFFFF)

    s.test("mdio_read")
    s.step("mdio_set", 3, 2, 0x0141)
    s.send(host_request(p, 62, 2, [(MDIO_COMMAND, (1 << 26) | (3 << 21) | (2 << 16))]), "mdio_read")
    s.step("wait", 40)
    p.mdio_data = 0x0141
    s.send(host_request(p, 63, 1, [(MDIO_DATA, 0)]), "mdio_result")

    s.test("phy_reset")
    s.step("phy_reset", 1)
    s.send(host_request(p, 64, 2, [(PHY_RESET, 1)]), "phy_reset")
    s.step("wait", 1)
    s.step("phy_reset", 0)
    s.step("wait", 12)
    s.step("phy_reset", 1)

    s.test("proc_reset_refused")
    frame = host_request(p, 70, 1, [(0x020, 0)])
    s.send(frame, "before_reset")
    s.step("accesses", 1)
    s.step("hold", "proc")
    s.step("send_only", s.write(host_request(p, 71, 1, [(0x020, 0), (0x021, 0)]), "in_reset"), -1)
    s.step("expect_status", 1, 60)
    s.step("release", "proc")
    p.proc_reset()
    s.step("wait", 2)
    s.send(frame, "after_reset")
    s.step("accesses", 1)

    s.test("receive_reset")
    s.send(host_request(p, 80, 2, [(0x020, 0x4321)], mode="bad"), "before_rx_reset")
    s.drops()
    s.step("send_reset", s.write(host_request(p, 81, 1, [(0x020, 0)]), "cut"), 30, "rx")
    p.drops = [0] * 8
    s.step("wait", 12)
    s.drops()
    s.send(host_request(p, 82, 1, [(0x020, 0)]), "after_rx_reset")

    s.test("transmit_reset")
    frame = host_request(p, 90, 1, [(0x020, 0)])
    s.step("reply_reset", s.write(frame, "tx_cut"), "tx")
    p.cache = None
    s.step("wait", 15)
    s.send(frame, "after_tx_reset")
    s.step("accesses", 2)

    s.test("transmit_reset_open_access")
    s.step("late_reset", s.write(host_request(p, 92, 1, [(SLOW_ADDRESS, 0)]), "open"), 1000, "tx")
    p.cache = None
    s.send(host_request(p, 93, 1, [(0x02D, 0)]), "after_open")
    s.step("accesses", 2)

    s.test("proc_reset_mid_request")
    entries = [(0x040 + i, 0) for i in range(64)]
    s.step("late_reset", s.write(host_request(p, 95, 1, entries), "long"), 5000, "proc")
    p.proc_reset()
    s.step("expect_status", 1, 60)
    s.step("wait", 2)
    s.send(host_request(p, 96, 1, entries), "long_after")

    s.test("eth_reset")
    # The reset follows the reply and comes before the frame queued behind the request, which the eth_rx reset
    # then drops.
    soft = host_request(p, 100, 2, [(SOFT_RESET, ETH_RESET)])
    s.step("send_only", s.write(soft, "soft_reset"), -1)
    reply = p.receive(soft)
    s.step("send_only", s.write(host_request(p, 101, 2, [(0x031, 0x77)]), "queued_behind"), -1)
    s.expect(reply, "soft_reset")
    s.step("wait", 2)
    s.step("eth_resets", 1, 1, 1)
    p.eth_reset()
    s.step("core", SOFT_RESET, 0)
    s.step("core", 0x031, initial_value(0x031))
    s.step("accesses", 1)
    s.step("wait", 15)
    s.drops()
    # the stored reply outlives the reset
    s.send(soft, "soft_reset_again")
    s.step("accesses", 0)
    s.step("wait", 2)
    s.step("eth_resets", 0, 0, 0)
    s.send(host_request(p, 102, 1, [(SOFT_RESET, 0), (0x031, 0)]), "after_eth_reset")
    s.step("accesses", 2)
    # an eth_tx reset of another cause clears it
    frame = host_request(p, 103, 2, [(0x032, 0x5)])
    s.send(frame, "stored")
    s.step("hold", "tx")
    s.step("release", "tx")
    p.eth_reset(requested=False)
    s.step("wait", 15)
    s.step("eth_resets", 1, 0, 0)
    s.send(frame, "stored_cleared")
    s.step("accesses", 2)
    # Such a reset between the reply and eth_reset_go takes the place of the request and clears the stored
    # reply, so the retransmission executes and resets the port once.
    soft = host_request(p, 104, 2, [(SOFT_RESET, ETH_RESET)])
    s.step("reset_after_reply", s.write(soft, "soft_reset_cut"), "tx", 2)
    s.expect(p.receive(soft), "soft_reset_cut")
    p.eth_reset(requested=False)
    s.step("wait", 15)
    s.step("eth_resets", 1, 0, 0)
    s.step("core", SOFT_RESET, 0)
    s.step("accesses", 1)
    s.send(soft, "soft_reset_cut_again")
    s.step("wait", 2)
    s.step("eth_resets", 1, 1, 1)
    p.eth_reset()
    s.step("accesses", 1)
    s.step("wait", 15)
    # a proc_clk reset a few cycles before eth_reset_go would rise withdraws the request
    soft = host_request(p, 105, 2, [(SOFT_RESET, ETH_RESET)])
    s.step("reset_after_reply", s.write(soft, "soft_reset_withdrawn"), "proc", 8)
    s.expect(p.receive(soft), "soft_reset_withdrawn")
    p.proc_reset()
    s.step("wait", 15)
    s.step("eth_resets", 0, 0, 0)
    s.step("core", SOFT_RESET, 0)
    s.send(soft, "soft_reset_withdrawn_again")
    s.step("wait", 2)
    s.step("eth_resets", 1, 1, 1)
    p.eth_reset()
    s.step("accesses", 2)
    s.step("wait", 15)
    # and one after it leaves the reset as requested
    soft = host_request(p, 106, 2, [(SOFT_RESET, ETH_RESET)])
    s.step("reset_after_reply", s.write(soft, "soft_reset_late_proc"), "proc", "go")
    s.expect(p.receive(soft), "soft_reset_late_proc")
    p.proc_reset()
    p.eth_reset()
    s.step("wait", 15)
    s.step("eth_resets", 1, 1, 1)
    s.step("core", SOFT_RESET, 0)
    s.send(soft, "soft_reset_late_proc_again")
    s.step("wait", 2)
    s.step("eth_resets", 1, 1, 1)
    p.eth_reset()
    s.step("accesses", 2)

    return s


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    for name in os.listdir(args.folder):
        if name.endswith(".hex"):
            os.remove(os.path.join(args.folder, name))
    s = scenario(args.folder)
    with open(os.path.join(args.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(s.lines) + "\n")


if __name__ == "__main__":
    main()
