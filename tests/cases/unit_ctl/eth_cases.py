#!/usr/bin/env python3
"""Writes the stimulus and expected results of the Ethernet port unit testbench.

The receive stream is built with scripts/ethframes.py. The expected delivered bytes, transmitted
frames and counters are built here from the Ethernet chapter of the manual and the ARP, IPv4 and
UDP standards, without that script."""

import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import ethframes as ef  # noqa: E402

TILE_MAC = bytes.fromhex("024c42000005")
TILE_IP = bytes([192, 168, 10, 100])
PORT = 0x4C42
HOSTS = {
    "A": (bytes.fromhex("02000000000a"), bytes([192, 168, 10, 3])),
    "B": (bytes.fromhex("02000000000b"), bytes([192, 168, 10, 7])),
    "C": (bytes.fromhex("02000000000c"), bytes([192, 168, 10, 9])),
    "D": (bytes.fromhex("02000000000d"), bytes([192, 168, 10, 11])),
}
OTHER_IP = bytes([192, 168, 10, 200])
OTHER_MAC = bytes.fromhex("024c42000006")

COUNTERS = ["rx_frames", "rx_fcs_errors", "rx_format_errors", "rx_overflows", "rx_dropped", "rx_ip_errors",
            "rx_fragments", "rx_udp_errors", "rx_datagrams", "rx_arp_requests", "tx_arp_replies",
            "tx_echo_replies", "tx_datagrams", "tx_arp_requests", "tx_dropped", "tx_errors"]

# what the testbench does on its own: the cut datagram comes from this port, and the engine
# replies are started by datagrams delivered without error
CUT_PORT = 40003

# identification and header checksum of a sent IPv4 header, checked by the testbench itself
IP_VARIABLE = (18, 19, 24, 25)
CUT_AFTER = 100


def payload(length, seed):
    return bytes((seed + 3 * i) & 0xFF for i in range(length))


# expected transmit frames, a list of (byte, compared) with the preamble and FCS
def expected_frame(body, masked=()):
    frame = body + bytes(max(0, 60 - len(body)))
    fcs = struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)
    out = [(0x55, True)] * 7 + [(0xD5, True)]
    out += [(b, i not in masked) for i, b in enumerate(frame)]
    fcs_known = not masked
    out += [(b, fcs_known) for b in fcs]
    return out


def arp_body(op, dst, sha, spa, tha, tpa):
    return dst + TILE_MAC + b"\x08\x06" + struct.pack(">HHBBH", 1, 0x0800, 6, 4, op) + sha + spa + tha + tpa


def udp_body(host, dst_port, data):
    mac, address = HOSTS[host]
    ip = struct.pack(">BBHHHBBH", 0x45, 0, 28 + len(data), 0, 0x4000, 64, 17, 0) + TILE_IP + address
    udp = struct.pack(">HHHH", PORT, dst_port, 8 + len(data), 0) + data
    return mac + TILE_MAC + b"\x08\x00" + ip + udp


def build():
    items, delivered, sends, frames = [], [], [], []
    counts = dict.fromkeys(COUNTERS, 0)
    triggers = [0]

    def send(frame, events, gap=40, error=False):
        items.append((b"\x55" * 7 + b"\xd5" + frame, None))
        items.append(gap)
        for name in events:
            counts[name] += 1

    def datagram(host, src_port, data, dst_mac=TILE_MAC, dst_ip=TILE_IP, dst_port=PORT, bad_fcs=False,
                 bad_udp=False, bad_ip=False, with_checksum=True):
        mac, address = HOSTS[host]
        udp = ef.udp(address, dst_ip, src_port, dst_port, data, with_checksum, bad_udp)
        packet = ef.ipv4(address, dst_ip, 17, udp, ident=0x1234, bad_checksum=bad_ip)
        return ef.ethernet(dst_mac, mac, 0x0800, packet, bad_fcs)

    def deliver(host, src_port, data, error, counted=True):
        for i, b in enumerate(data):
            delivered.append((i == 0, i == len(data) - 1, error and i == len(data) - 1, HOSTS[host][1],
                              src_port, b))
        if counted and not error:
            triggers[0] += 1

    def reply(host, dst_port, length, seed, delay=20):
        data = payload(length, seed)
        sends.append((triggers[0], delay, length, HOSTS[host][1], dst_port, seed))
        return data

    items.append(60)
    mac_a, ip_a = HOSTS["A"]

    # ARP request for the tile, answered
    send(ef.ethernet(ef.BROADCAST, mac_a, 0x0806, ef.arp(1, mac_a, ip_a, bytes(6), TILE_IP)),
         ["rx_frames", "rx_arp_requests", "tx_arp_replies"])
    frames.append(expected_frame(arp_body(2, mac_a, TILE_MAC, TILE_IP, mac_a, ip_a)))

    # ARP request for another address, ignored
    send(ef.ethernet(ef.BROADCAST, mac_a, 0x0806, ef.arp(1, mac_a, ip_a, bytes(6), OTHER_IP)), ["rx_frames"])

    # datagram delivered with source address and port, and a reply with ten bytes and padding
    data = payload(37, 0x11)
    send(datagram("A", 40001, data), ["rx_frames", "rx_datagrams"], gap=300)
    deliver("A", 40001, data, False)
    frames.append(expected_frame(udp_body("A", 40001, reply("A", 40001, 10, 0x40)), masked=IP_VARIABLE))
    counts["tx_datagrams"] += 1

    # bad FCS, delivered with the error on its last byte
    data = payload(25, 0x22)
    send(datagram("A", 40002, data, bad_fcs=True), ["rx_fcs_errors"])
    deliver("A", 40002, data, True)

    # wrong port, wrong address, wrong MAC, none delivered
    send(datagram("A", 40001, payload(20, 1), dst_port=PORT + 1), ["rx_frames", "rx_dropped"])
    send(datagram("A", 40001, payload(20, 2), dst_ip=OTHER_IP), ["rx_frames", "rx_dropped"])
    send(datagram("A", 40001, payload(20, 3), dst_mac=OTHER_MAC), ["rx_frames"])

    # bad IP header checksum is never delivered, a bad UDP checksum is flagged on the last byte, and
    # both are good frames to the tile MAC that are not used
    send(datagram("A", 40001, payload(20, 4), bad_ip=True), ["rx_frames", "rx_ip_errors", "rx_dropped"])
    data = payload(30, 0x33)
    send(datagram("A", 40005, data, bad_udp=True), ["rx_frames", "rx_udp_errors", "rx_dropped"])
    deliver("A", 40005, data, True)

    # one byte with a zero checksum from B, learned from the datagram, then replies to B, to C
    # after an ARP exchange, and to D that never answers
    data = payload(1, 0x44)
    send(datagram("B", 40010, data, with_checksum=False), ["rx_frames", "rx_datagrams"], gap=700)
    deliver("B", 40010, data, False)
    frames.append(expected_frame(udp_body("B", 40010, reply("B", 40010, 64, 0x50)), masked=IP_VARIABLE))
    counts["tx_datagrams"] += 1

    mac_c, ip_c = HOSTS["C"]
    reply("C", 5000, 48, 0x60)
    frames.append(expected_frame(arp_body(1, ef.BROADCAST, TILE_MAC, TILE_IP, bytes(6), ip_c), masked=range(32, 38)))
    frames.append(expected_frame(udp_body("C", 5000, payload(48, 0x60)), masked=IP_VARIABLE))
    counts["tx_arp_requests"] += 1
    counts["tx_datagrams"] += 1
    send(ef.ethernet(TILE_MAC, mac_c, 0x0806, ef.arp(2, mac_c, ip_c, TILE_MAC, TILE_IP)), ["rx_frames"],
         gap=6000)

    _, ip_d = HOSTS["D"]
    reply("D", 5001, 16, 0x70)
    frames.append(expected_frame(arp_body(1, ef.BROADCAST, TILE_MAC, TILE_IP, bytes(6), ip_d), masked=range(32, 38)))
    counts["tx_arp_requests"] += 1
    counts["tx_dropped"] += 1

    # MAC reset after the first bytes of a long datagram, the rest of the frame is ignored
    data = payload(300, 0x77)
    send(datagram("A", CUT_PORT, data), [], gap=400)
    deliver("A", CUT_PORT, data, False, counted=False)

    # after the reset, a datagram from A and its reply
    data = payload(12, 0x55)
    send(datagram("A", 40004, data), ["rx_frames", "rx_datagrams"], gap=600)
    deliver("A", 40004, data, False)
    frames.append(expected_frame(udp_body("A", 40004, reply("A", 40004, 33, 0x80)), masked=IP_VARIABLE))
    counts["tx_datagrams"] += 1
    return items, delivered, sends, frames, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    items, delivered, sends, frames, counts = build()

    ef.write_stream(os.path.join(args.out, "phy_in.hex"), items)
    with open(os.path.join(args.out, "udp_rx.hex"), "w") as out:
        for first, last, error, address, port, value in delivered:
            flags = int(first) | int(last) << 1 | int(error) << 2
            out.write(f"{flags:x}{address.hex()}{port:04x}{value:02x}\n")
    with open(os.path.join(args.out, "udp_tx.hex"), "w") as out:
        for trigger, delay, length, address, port, seed in sends:
            out.write(f"{trigger:04x} {delay:04x} {length:04x} {address.hex()} {port:04x} {seed:02x}\n")
    with open(os.path.join(args.out, "frames.hex"), "w") as out:
        for frame in frames:
            for value, compared in frame:
                out.write(f"{int(compared)}{value:02x}\n")
            out.write("f00\n")

    # a counter on the first cycle after the port reset, the status on the first cycle after the
    # MAC reset, status, control and every counter at the end, then every counter after a clear
    with open(os.path.join(args.out, "regs.hex"), "w") as out:
        out.write(f"{0x001100:06x} {0:08x}\n")
        out.write(f"{0x001000:06x} {1:08x}\n")
        out.write(f"{0x001000:06x} {3:08x}\n")
        out.write(f"{0x001004:06x} {1:08x}\n")
        for i, name in enumerate(COUNTERS):
            out.write(f"{0x001100 + 4 * i:06x} {counts[name]:08x}\n")
        for i, name in enumerate(COUNTERS):
            out.write(f"{0x001100 + 4 * i:06x} {0:08x}\n")
    print(f"eth_cases: {len(delivered)} delivered bytes, {len(sends)} datagrams sent, {len(frames)} frames expected")
    print("eth_cases: " + ", ".join(f"{name} {counts[name]}" for name in COUNTERS if counts[name]))


if __name__ == "__main__":
    main()
