#!/usr/bin/env python3
import struct
import sys
import zlib

BROADCAST = b"\xff" * 6
REG_PORT = 0x4C42
PREAMBLE = b"\x55" * 7 + b"\xd5"


def mac(text):
    return bytes(int(part, 16) for part in text.split(":"))


def ip(text):
    return bytes(int(part) for part in text.split("."))


def ones_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~ones_sum(data) & 0xFFFF


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame))


def ethernet(dst, src, ethertype, payload, bad_fcs=False):
    frame = dst + src + struct.pack("!H", ethertype) + payload
    frame += bytes(max(0, 60 - len(frame)))
    check = bytearray(fcs(frame))
    if bad_fcs:
        check[0] ^= 0x01
    return frame + bytes(check)


def arp(op, sha, spa, tha, tpa):
    return struct.pack("!HHBBH", 1, 0x0800, 6, 4, op) + sha + spa + tha + tpa


def ipv4(src, dst, protocol, payload, ident=0, flags=0x4000, ttl=64, bad_checksum=False):
    header = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), ident, flags, ttl, protocol, 0, src, dst)
    value = checksum(header) ^ (0x0101 if bad_checksum else 0)
    return header[:10] + struct.pack("!H", value) + header[12:] + payload


def udp(src_ip, dst_ip, src_port, dst_port, payload, with_checksum=True, bad_checksum=False):
    length = 8 + len(payload)
    header = struct.pack("!HHHH", src_port, dst_port, length, 0)
    value = 0
    if with_checksum:
        pseudo = src_ip + dst_ip + struct.pack("!BBH", 0, 17, length)
        value = checksum(pseudo + header + payload) or 0xFFFF
        if bad_checksum:
            value ^= 0x0100
    return header[:6] + struct.pack("!H", value) + payload


def icmp_echo(kind, ident, sequence, data):
    header = struct.pack("!BBHHH", kind, 0, 0, ident, sequence)
    value = checksum(header + data)
    return header[:2] + struct.pack("!H", value) + header[4:] + data


def parse(frame):
    """Decode an ethernet frame that still carries its fcs."""
    result = {"fcs_ok": len(frame) >= 4 and fcs(frame[:-4]) == frame[-4:], "length": len(frame)}
    body = frame[:-4]
    result["dst"], result["src"] = body[0:6], body[6:12]
    result["type"] = struct.unpack("!H", body[12:14])[0]
    payload = body[14:]
    if result["type"] == 0x0806:
        htype, ptype, hlen, plen, op = struct.unpack("!HHBBH", payload[:8])
        result["arp"] = {"op": op, "sha": payload[8:14], "spa": payload[14:18],
                         "tha": payload[18:24], "tpa": payload[24:28],
                         "format_ok": (htype, ptype, hlen, plen) == (1, 0x0800, 6, 4)}
    elif result["type"] == 0x0800:
        ihl = (payload[0] & 15) * 4
        total = struct.unpack("!H", payload[2:4])[0]
        header = payload[:ihl]
        result["ip"] = {"version": payload[0] >> 4, "total": total, "ident": struct.unpack("!H", payload[4:6])[0],
                        "flags": struct.unpack("!H", payload[6:8])[0], "ttl": payload[8],
                        "protocol": payload[9], "src": payload[12:16], "dst": payload[16:20],
                        "checksum_ok": ones_sum(header) == 0xFFFF}
        datagram = payload[ihl:total]
        if payload[9] == 17:
            src_port, dst_port, length, value = struct.unpack("!HHHH", datagram[:8])
            pseudo = payload[12:20] + struct.pack("!BBH", 0, 17, length)
            result["udp"] = {"src_port": src_port, "dst_port": dst_port, "length": length,
                             "checksum": value, "payload": datagram[8:length],
                             "checksum_ok": value == 0 or ones_sum(pseudo + datagram[:length]) == 0xFFFF}
        elif payload[9] == 1:
            result["icmp"] = {"type": datagram[0], "code": datagram[1], "message": datagram,
                              "checksum_ok": ones_sum(datagram) == 0xFFFF}
    return result


# phy stream files, one word per line: 1xx data byte, 2xx data byte with error, 3nn idle cycles
def write_stream(path, items):
    with open(path, "w") as out:
        for item in items:
            if isinstance(item, int):
                for _ in range(item // 255):
                    out.write("3ff\n")
                if item % 255:
                    out.write(f"3{item % 255:02x}\n")
            else:
                data, error_at = item if isinstance(item, tuple) else (item, None)
                for position, value in enumerate(data):
                    out.write(f"{2 if position == error_at else 1}{value:02x}\n")


def read_stream(path):
    """Split a received stream into frames, returning (idle cycles before, bytes, error seen) per frame."""
    frames, current, errored, idle = [], bytearray(), False, 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            word = line.strip()
            if not word:
                continue
            try:
                value = int(word, 16)
            except ValueError:
                sys.exit(f"{path}:{number}: not a hex word: {word!r}")
            kind, data = value >> 8, value & 0xFF
            if kind in (1, 2):
                if not current:
                    gap = idle
                current.append(data)
                errored |= kind == 2
                idle = 0
            elif kind == 3:
                if current:
                    frames.append((gap, bytes(current), errored))
                    current, errored = bytearray(), False
                idle += data
            else:
                sys.exit(f"{path}:{number}: unknown word {word}")
    if current:
        frames.append((gap, bytes(current), errored))
    return frames


def strip_preamble(data):
    if not data.startswith(PREAMBLE):
        return None
    return data[len(PREAMBLE):]


if __name__ == "__main__":
    for gap, data, errored in read_stream(sys.argv[1]):
        frame = strip_preamble(data)
        print(gap, errored, parse(frame) if frame else data.hex())
