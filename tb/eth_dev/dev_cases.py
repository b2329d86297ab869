#!/usr/bin/env python3
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import ethframes as ef  # noqa: E402

TILE_MAC = ef.mac("02:4c:42:00:00:05")
TILE_IP = ef.ip("192.168.10.100")
HOSTS = {
    "A": (ef.mac("02:00:00:00:00:0a"), ef.ip("192.168.10.1"), 40000),
    "B": (ef.mac("02:00:00:00:00:0b"), ef.ip("192.168.10.2"), 40001),
    "C": (ef.mac("02:00:00:00:00:0c"), ef.ip("192.168.10.3"), 40002),
    "D": (ef.mac("02:00:00:00:00:0d"), ef.ip("192.168.10.4"), 40003),
}
UNKNOWN_IP = ef.ip("192.168.10.9")
OTHER_MAC = ef.mac("02:00:00:00:00:ee")

COUNTERS = ["rx_frames", "rx_fcs_errors", "rx_format_errors", "rx_overflows", "rx_dropped", "rx_ip_errors",
            "rx_fragments", "rx_udp_errors", "rx_datagrams", "rx_arp_requests", "tx_arp_replies",
            "tx_echo_replies", "tx_datagrams", "tx_arp_requests", "tx_dropped", "tx_errors"]


def payload(length, seed):
    return bytes((seed * 37 + i * 11) & 0xFF for i in range(length))


def udp_frame(host, data, port=ef.REG_PORT, with_checksum=True, bad_udp=False, bad_ip=False,
              flags=0x4000, bad_fcs=False, ident=1):
    mac, address, src_port = HOSTS[host]
    datagram = ef.udp(address, TILE_IP, src_port, port, data, with_checksum, bad_udp)
    packet = ef.ipv4(address, TILE_IP, 17, datagram, ident=ident, flags=flags, bad_checksum=bad_ip)
    return ef.ethernet(TILE_MAC, mac, 0x0800, packet, bad_fcs)


def build():
    """Return the receive stream and the expected results."""
    items, delivered, replies = [], [], []
    counts = dict.fromkeys(COUNTERS, 0)

    def send(frame, events, gap=12, preamble=7, error_at=None):
        data = b"\x55" * preamble + b"\xd5" + frame
        items.append((data, None if error_at is None else error_at + preamble + 1))
        items.append(gap)
        for name in events:
            counts[name] += 1

    def deliver(host, data, error):
        delivered.append({"src_ip": HOSTS[host][1].hex(), "src_port": HOSTS[host][2],
                          "payload": data.hex(), "error": error})

    def echo(host, data):
        replies.append({"kind": "udp", "dst_mac": HOSTS[host][0].hex(), "dst_ip": HOSTS[host][1].hex(),
                        "dst_port": HOSTS[host][2], "payload": data.hex()})
        counts["tx_datagrams"] += 1

    items.append(40)
    mac_a, ip_a, _ = HOSTS["A"]

    # arp request and reply
    send(ef.ethernet(ef.BROADCAST, mac_a, 0x0806, ef.arp(1, mac_a, ip_a, bytes(6), TILE_IP)),
         ["rx_frames", "rx_arp_requests", "tx_arp_replies"])
    replies.append({"kind": "arp_reply", "dst_mac": mac_a.hex(), "tpa": ip_a.hex()})

    # a datagram in and out
    data = payload(20, 1)
    send(udp_frame("A", data), ["rx_frames", "rx_datagrams"])
    deliver("A", data, False)
    echo("A", data)

    # bad fcs, delivered with the error flag and never answered
    data = payload(30, 2)
    send(udp_frame("A", data, bad_fcs=True), ["rx_fcs_errors"])
    deliver("A", data, True)

    # back to back at the minimum gap and preamble
    for number, length in enumerate([1, 17, 18, 100, 5]):
        data = payload(length, 10 + number)
        send(udp_frame("B", data, with_checksum=number % 2 == 0, ident=number), ["rx_frames", "rx_datagrams"])
        deliver("B", data, False)
        echo("B", data)

    # errors caught in the headers
    data = payload(12, 3)
    send(udp_frame("A", data, bad_udp=True), ["rx_frames", "rx_udp_errors", "rx_dropped"])
    deliver("A", data, True)
    send(udp_frame("A", payload(12, 4), bad_ip=True), ["rx_frames", "rx_ip_errors", "rx_dropped"])
    send(udp_frame("A", payload(12, 5), flags=0x2000), ["rx_frames", "rx_fragments", "rx_dropped"])
    send(udp_frame("A", payload(12, 6), port=0x1234), ["rx_frames", "rx_dropped"])

    # icmp echo
    mac_b, ip_b, _ = HOSTS["B"]
    message = ef.icmp_echo(8, 0x1234, 7, payload(56, 7))
    send(ef.ethernet(TILE_MAC, mac_b, 0x0800, ef.ipv4(ip_b, TILE_IP, 1, message, ident=9)),
         ["rx_frames", "tx_echo_replies"])
    replies.append({"kind": "echo", "dst_mac": mac_b.hex(), "dst_ip": ip_b.hex(),
                    "message": ef.icmp_echo(0, 0x1234, 7, payload(56, 7)).hex()})

    # not for the tile
    send(ef.ethernet(OTHER_MAC, mac_a, 0x0800, ef.ipv4(ip_a, TILE_IP, 17, b"\x00" * 8)), ["rx_frames"])
    send(ef.ethernet(ef.BROADCAST, mac_a, 0x0806, ef.arp(1, mac_a, ip_a, bytes(6), ef.ip("192.168.10.77"))),
         ["rx_frames"])

    # unsolicited arp reply teaches the table
    mac_c, ip_c, _ = HOSTS["C"]
    send(ef.ethernet(TILE_MAC, mac_c, 0x0806, ef.arp(2, mac_c, ip_c, TILE_MAC, TILE_IP)), ["rx_frames"])

    # RX_ER inside the payload
    data = payload(40, 8)
    send(udp_frame("A", data), ["rx_format_errors"], error_at=50)
    deliver("A", data, True)

    # largest datagram
    data = payload(1472, 9)
    send(udp_frame("A", data), ["rx_frames", "rx_datagrams"])
    deliver("A", data, False)
    echo("A", data)

    # runt and empty datagram
    send(udp_frame("A", payload(4, 10))[:30], ["rx_format_errors"])
    send(udp_frame("A", b""), ["rx_frames", "rx_dropped"])

    # short preamble
    data = payload(8, 11)
    send(udp_frame("A", data), ["rx_frames", "rx_datagrams"], preamble=3)
    deliver("A", data, False)
    echo("A", data)

    # the testbench resets the mac once 300 bytes of this datagram have been delivered, so the
    # frame is lost and the arp table starts empty again. Every echo has left before it starts.
    items.append(4000)
    data = payload(1472, 12)
    send(udp_frame("D", data), [], gap=3000)
    delivered.append({"src_ip": HOSTS["D"][1].hex(), "src_port": HOSTS["D"][2], "payload": data.hex(),
                      "error": False, "truncated": True})
    send(ef.ethernet(ef.BROADCAST, mac_a, 0x0806, ef.arp(1, mac_a, ip_a, bytes(6), TILE_IP)),
         ["rx_frames", "rx_arp_requests", "tx_arp_replies"])
    replies.append({"kind": "arp_reply", "dst_mac": mac_a.hex(), "tpa": ip_a.hex()})
    data = payload(10, 13)
    send(udp_frame("A", data), ["rx_frames", "rx_datagrams"])
    deliver("A", data, False)
    echo("A", data)
    send(ef.ethernet(TILE_MAC, mac_c, 0x0806, ef.arp(2, mac_c, ip_c, TILE_MAC, TILE_IP)), ["rx_frames"])

    # scripted sends from the testbench after the stream
    replies.append({"kind": "udp", "dst_mac": mac_c.hex(), "dst_ip": ip_c.hex(), "dst_port": 5000,
                    "payload": bytes(range(24)).hex()})
    counts["tx_datagrams"] += 1
    replies.append({"kind": "arp_request", "tpa": UNKNOWN_IP.hex()})
    counts["tx_arp_requests"] += 1
    counts["tx_dropped"] += 1

    return items, {"delivered": delivered, "replies": replies, "counters": counts}


def describe(frame):
    info = ef.parse(frame)
    if not info["fcs_ok"]:
        return None, "bad fcs"
    if info["length"] < 64:
        return None, f"short frame of {info['length']} bytes"
    if info["src"] != TILE_MAC:
        return None, f"source mac {info['src'].hex()}"
    if "arp" in info:
        arp = info["arp"]
        if not arp["format_ok"] or arp["sha"] != TILE_MAC or arp["spa"] != TILE_IP:
            return None, "arp sender fields"
        if arp["op"] == 2:
            if info["dst"] != arp["tha"]:
                return None, "arp reply not sent to the requester"
            return {"kind": "arp_reply", "dst_mac": info["dst"].hex(), "tpa": arp["tpa"].hex()}, None
        if arp["op"] == 1 and info["dst"] == ef.BROADCAST and arp["tha"] == bytes(6):
            return {"kind": "arp_request", "tpa": arp["tpa"].hex()}, None
        return None, "arp operation"
    if "ip" in info:
        ip = info["ip"]
        if not ip["checksum_ok"] or ip["src"] != TILE_IP or ip["ttl"] != 64 or ip["flags"] != 0x4000:
            return None, f"ip header {ip}"
        if "udp" in info:
            udp = info["udp"]
            if udp["src_port"] != ef.REG_PORT or udp["checksum"] != 0 or udp["length"] != ip["total"] - 20:
                return None, f"udp header {udp}"
            return {"kind": "udp", "dst_mac": info["dst"].hex(), "dst_ip": ip["dst"].hex(),
                    "dst_port": udp["dst_port"], "payload": udp["payload"].hex()}, None
        if "icmp" in info:
            if not info["icmp"]["checksum_ok"]:
                return None, "icmp checksum"
            return {"kind": "echo", "dst_mac": info["dst"].hex(), "dst_ip": ip["dst"].hex(),
                    "message": info["icmp"]["message"].hex()}, None
    return None, "unknown frame"


def read_delivered(path):
    datagrams, current = [], None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            word = int(line, 16)
            flags, src_ip, src_port, data = word >> 56, (word >> 24) & 0xFFFFFFFF, (word >> 8) & 0xFFFF, word & 0xFF
            first, last, error = flags & 1, flags >> 1 & 1, flags >> 2 & 1
            if first:
                if current is not None:
                    current["payload"] = current["payload"].hex()
                    current["truncated"] = True
                    datagrams.append(current)
                current = {"src_ip": f"{src_ip:08x}", "src_port": src_port, "payload": bytearray(), "error": False}
            if current is None:
                raise SystemExit(f"{path}:{number}: byte outside a datagram")
            if (f"{src_ip:08x}", src_port) != (current["src_ip"], current["src_port"]):
                raise SystemExit(f"{path}:{number}: source changed inside a datagram")
            if error and not last:
                raise SystemExit(f"{path}:{number}: error flag without last")
            current["payload"].append(data)
            if last:
                current["error"] = bool(error)
                current["payload"] = current["payload"].hex()
                datagrams.append(current)
                current = None
    if current is not None:
        raise SystemExit(f"{path}: datagram without its last byte")
    return datagrams


def check(directory):
    with open(os.path.join(directory, "expected.json")) as source:
        expected = json.load(source)
    failures = []

    # transmitted frames
    frames = ef.read_stream(os.path.join(directory, "phy_out.hex"))
    seen = []
    for number, (gap, data, errored) in enumerate(frames):
        frame = ef.strip_preamble(data)
        if frame is None:
            failures.append(f"tx frame {number}: bad preamble")
            continue
        if errored:
            failures.append(f"tx frame {number}: TX_ER asserted")
        if number > 0 and gap < 12:
            failures.append(f"tx frame {number}: gap of {gap} byte times")
        reply, problem = describe(frame)
        if problem:
            failures.append(f"tx frame {number}: {problem}")
        else:
            seen.append(reply)
    for reply in expected["replies"]:
        if reply in seen:
            seen.remove(reply)
        else:
            failures.append(f"missing tx frame {reply['kind']} {reply.get('dst_mac', '')}")
    for reply in seen:
        failures.append(f"unexpected tx frame {reply}")

    # delivered datagrams
    delivered = read_delivered(os.path.join(directory, "udp_rx.hex"))
    if len(delivered) != len(expected["delivered"]):
        failures.append(f"{len(delivered)} datagrams delivered, {len(expected['delivered'])} expected")
    for number, (got, want) in enumerate(zip(delivered, expected["delivered"])):
        if want.get("truncated") and got.get("truncated"):
            want = dict(want, payload=want["payload"][:len(got["payload"])])
        if got != want:
            failures.append(f"datagram {number}: got {got['src_ip']}:{got['src_port']} error {got['error']}"
                            f" {len(got['payload']) // 2} bytes, expected error {want['error']}"
                            f" {len(want['payload']) // 2} bytes")

    # registers
    with open(os.path.join(directory, "regs.hex")) as source:
        lines = [line.split() for line in source if line.strip()]
    values = {}
    for address, value in lines[2:]:
        values[int(address, 16)] = int(value, 16)
    if len(lines) != 20 or lines[0] != ["001100", "00000000"]:
        failures.append(f"register log {lines[:2]}")
    elif lines[1][0] != "001000" or int(lines[1][1], 16) & 1 != 1:
        failures.append(f"status in the first cycle after the mac reset: {lines[1]}")
    if values.get(0x1000) != 3 or values.get(0x1004) != 1:
        failures.append("status or control register")
    for slot, name in enumerate(COUNTERS):
        got = values.get(0x1100 + 4 * slot)
        if got != expected["counters"][name]:
            failures.append(f"counter {name}: {got}, expected {expected['counters'][name]}")

    for failure in failures:
        print("FAIL", failure)
    print(f"eth_dev: {len(frames)} tx frames, {len(delivered)} datagrams delivered, {len(failures)} failures")
    return 1 if failures else 0


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("gen", "check"):
        sys.exit("usage: dev_cases.py gen|check DIRECTORY")
    directory = sys.argv[2]
    if sys.argv[1] == "gen":
        os.makedirs(directory, exist_ok=True)
        items, expected = build()
        ef.write_stream(os.path.join(directory, "phy_in.hex"), items)
        with open(os.path.join(directory, "expected.json"), "w") as out:
            json.dump(expected, out, indent=1)
        return 0
    return check(directory)


if __name__ == "__main__":
    sys.exit(main())
