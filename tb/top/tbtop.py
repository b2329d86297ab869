#!/usr/bin/env python3
"""Top-level test cases of the tile: stimulus, host traffic, runs and checks."""

import argparse
import math
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import ethframes  # noqa: E402
import tilehost  # noqa: E402

STATION_PERIOD_US = 1.0 / 30.0
ETH_CYCLE_US = 0.008

# A request of 120 writes takes 12 us to arrive, 38 us to execute and 8 us for its reply.
WRITES_PER_REQUEST = 120
WRITE_REQUEST_US = 60.0

# The last link word of a spectrum leaves 69.8 us after its last sample, and the next frame is
# decoded 4.3 us later, so a run ends within a microsecond of that word.
LAST_FRAME_US = 70.0

# the supervisor resets the datapath when its first 1 ms gate ends
SUPERVISOR_RESET_US = (990.0, 1030.0)

HOST_MAC = ethframes.mac("02:00:5e:10:00:01")
HOST_IP = ethframes.ip("192.168.10.1")
HOST_PORT = 0x4C43
TILE_IP = ethframes.ip("192.168.10.100")
TILE_MAC_BASE = 0x024C42000000
BOARD_TILE = 0

# register addresses
DP = 0x0100_0000
IDENTITY = 0x0000_0000
SCRATCH = 0x0000_0004
DOMAIN_RESET = 0x0000_0020
SUPERVISOR_RETURN = 0x0000_0038
ARM_SECOND = DP + 0x004
ARM = DP + 0x008
STATUS = DP + 0x00C
TILE = DP + 0x014
INVERTED = DP + 0x018
FIRST_LO = DP + 0x028
FIRST_HI = DP + 0x02C
FIRST_OFFSET = DP + 0x030
PHASOR_INVERTED = DP + 0x4000
COMMIT_LO = DP + 0x4004
COMMIT_HI = DP + 0x4008
ENABLE_LO = DP + 0x4010
ENABLE_HI = DP + 0x4014
BANK = DP + 0x1_0000
GAIN = DP + 0x2_0000
LINK_TILE = DP + 0x3_0000

# DOMAIN_RESET bits
RESET_DP = 0x01
RESET_CAP_L = 0x04
RESET_CAP_R = 0x08

# events of the testbench
ADC_DELAY, ADC_DRIFT, STATION_STOP, STATION_START = 1, 2, 3, 4
ALLOW_INVALID, ALLOW_RESTART, LATENCY_CHECK, WATCH_OUTPUTS = 6, 7, 9, 10
LINK_WATCH, TOLERATE_IDLE, ALLOW_CUT, STOP_WATCH, FORCE_UNKNOWN = 12, 13, 14, 15, 16

UI_PS = 2778


class Traffic:
    """Register requests at fixed times, and what their replies must hold."""

    def __init__(self, tile_number, nonce=0x5453_0001):
        self.tile_mac = (TILE_MAC_BASE + tile_number).to_bytes(6, "big")
        self.session = tilehost.Session(nonce)
        self.items = []

    def open(self, time_us):
        self.items.append({"time": time_us, "open": True, "ops": [], "label": "open", "expect": {}})

    def request(self, time_us, ops, label, expect=None, judge=None):
        """expect maps an operation index to (mask, value) or to a list of them for a block. judge, when
        given, takes the operation results and returns a list of faults instead."""
        self.items.append({"time": time_us, "open": False, "ops": ops, "label": label, "expect": expect or {},
                           "judge": judge})

    def number(self):
        # sequence numbers follow the order in which the requests leave
        self.items.sort(key=lambda item: item["time"])
        for item in self.items:
            if item["open"]:
                item["datagram"] = self.session.open()
                item["seq"] = 0
                # the first open after power-on gets count 1
                self.session.count = 1
            else:
                item["datagram"] = self.session.next(item["ops"])
                item["seq"] = self.session.seq

    def writes(self, time_us, pairs, label, avoid=()):
        """Write requests of 120 operations one after the other, each once the reply to the one before
        is out, and none while a window in avoid may reset the datapath."""
        for start in range(0, len(pairs), WRITES_PER_REQUEST):
            for low, high in avoid:
                if low - WRITE_REQUEST_US < time_us < high:
                    time_us = high
            chunk = pairs[start:start + WRITES_PER_REQUEST]
            self.request(time_us, [tilehost.write(a, d) for a, d in chunk], label)
            time_us += WRITE_REQUEST_US
        return time_us

    def frame(self, datagram):
        packet = ethframes.udp(HOST_IP, TILE_IP, HOST_PORT, ethframes.REG_PORT, datagram)
        return ethframes.PREAMBLE + ethframes.ethernet(self.tile_mac, HOST_MAC, 0x0800,
                                                       ethframes.ipv4(HOST_IP, TILE_IP, 17, packet))

    def write_stream(self, path):
        self.number()
        items, cycle = [], 0
        for item in self.items:
            target = int(round(item["time"] / ETH_CYCLE_US))
            if target < cycle + 12:
                raise SystemExit("%s: request %s at %.3f us overlaps the one before" % (path, item["label"], item["time"]))
            items.append(target - cycle)
            data = self.frame(item["datagram"])
            items.append(data)
            cycle = target + len(data)
        items.append(12)
        ethframes.write_stream(path, items)
        return cycle * ETH_CYCLE_US

    def check(self, path, until_us):
        """Compare the replies in a receiver file with the requests sent before until_us, return a list of faults."""
        faults = []
        if not os.path.exists(path):
            return ["no reply file %s" % path]
        replies = []
        for _, data, errored in ethframes.read_stream(path):
            frame = ethframes.strip_preamble(data)
            if frame is None or errored:
                faults.append("bad frame from the tile")
                continue
            parsed = ethframes.parse(frame)
            if not parsed["fcs_ok"]:
                faults.append("frame with a bad FCS from the tile")
                continue
            if "udp" not in parsed:
                continue
            if parsed["udp"]["dst_port"] != HOST_PORT or parsed["ip"]["dst"] != HOST_IP:
                faults.append("datagram to another host or port")
                continue
            try:
                header = tilehost.parse_header(parsed["udp"]["payload"])
                reply = header if header["flags"] & tilehost.FLAG_OPEN else tilehost.parse_reply(parsed["udp"]["payload"])
            except tilehost.ProtocolError as error:
                faults.append("reply does not parse: %s" % error)
                continue
            replies.append(reply)

        by_key = {}
        for reply in replies:
            key = ("open", reply["nonce"]) if reply["flags"] & tilehost.FLAG_OPEN else ("seq", reply["seq"])
            by_key.setdefault(key, []).append(reply)

        for item in self.items:
            if item["time"] > until_us - 20.0:
                continue
            key = ("open", self.session.nonce) if item["open"] else ("seq", item["seq"])
            found = by_key.get(key, [])
            if len(found) != 1:
                faults.append("%s (seq %d): %d replies" % (item["label"], item["seq"], len(found)))
                continue
            reply = found[0]
            if reply["status"] != tilehost.OK:
                faults.append("%s: status %s" % (item["label"], tilehost.STATUS_NAMES.get(reply["status"], reply["status"])))
                continue
            if item["open"]:
                if reply["count"] != self.session.count:
                    faults.append("open: count %d, the cases assume %d" % (reply["count"], self.session.count))
                continue
            if item["judge"]:
                faults += ["%s: %s" % (item["label"], fault) for fault in item["judge"](reply["results"])]
                item["reply"] = reply
                continue
            for index, result in enumerate(reply["results"]):
                want = tilehost.OP_OK
                if result["status"] != want:
                    faults.append("%s: operation %d at %08x status %d, expected %d" %
                                  (item["label"], index, result["addr"], result["status"], want))
                    break
                if index in item["expect"]:
                    checks = item["expect"][index]
                    checks = checks if isinstance(checks, list) else [checks]
                    for word, (mask, value) in zip(result["data"], checks):
                        if word & mask != value:
                            faults.append("%s: read %08x gave %08x, expected %08x under mask %08x" %
                                          (item["label"], result["addr"], word, value, mask))
            item["reply"] = reply
        return faults


def read_info(path):
    info = {}
    with open(path) as source:
        for line in source:
            key, value = line.split()
            info[key] = int(value)
    return info


def read_registers(path):
    registers = {"poly": {}, "enable": {}, "gain": {}}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "poly":
                registers["poly"][(int(fields[1]), int(fields[2]))] = [int(v, 16) for v in fields[3:9]]
            elif fields[0] == "enable":
                registers["enable"][int(fields[1])] = int(fields[2], 16)
            elif fields[0] == "gain":
                registers["gain"][(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
            elif fields[0] in ("tile", "commit_count", "arm_second"):
                registers[fields[0]] = int(fields[1], 16)
            elif fields[0] == "inverted":
                registers["inverted"] = int(fields[1])
            else:
                raise SystemExit("%s: unknown register line %s" % (path, line.strip()))
    return registers


def gain_writes(registers):
    return [(GAIN + 4 * (8 * k + q), value) for (k, q), value in sorted(registers["gain"].items())]


def datapath_writes(registers):
    pairs = [(TILE, registers["tile"]), (LINK_TILE, registers["tile"]),
             (INVERTED, registers["inverted"]), (PHASOR_INVERTED, registers["inverted"])]
    for (b, i), terms in sorted(registers["poly"].items()):
        base = BANK + 64 * (16 * b + i)
        for t, value in enumerate(terms):
            pairs.append((base + 8 * t, value & 0xFFFF_FFFF))
            pairs.append((base + 8 * t + 4, value >> 32))
    enable = 0
    for q, mask in registers["enable"].items():
        enable |= mask << (8 * q)
    if enable != (1 << 64) - 1:
        pairs += [(ENABLE_LO, enable & 0xFFFF_FFFF), (ENABLE_HI, enable >> 32)]
    commit = registers["commit_count"]
    pairs += [(COMMIT_LO, commit & 0xFFFF_FFFF), (COMMIT_HI, commit >> 32)]
    pairs += [(ARM_SECOND, registers["arm_second"])]
    return pairs


class Segment:
    """One armed start: the model run, its PPS edge and the configuration before it."""

    def __init__(self, scenario, pps_us, spectra=None, arm_second=None, inverted=None, tones=(),
                 required=None, tail=0):
        self.scenario = scenario
        self.pps_us = pps_us
        self.overrides = {"spectra": spectra, "arm_second": arm_second, "inverted": inverted}
        self.tones = tones
        self.required = required
        self.tail = tail

    def build(self, out, tools):
        os.makedirs(out, exist_ok=True)
        scenario = os.path.join(out, "scenario.cfg")
        with open(os.path.join(ROOT, self.scenario)) as source, open(scenario, "w") as target:
            target.write(source.read())
            for key, value in self.overrides.items():
                if value is not None:
                    target.write("%s %s\n" % (key, value))
        arguments = [os.path.join(tools, "top_case"), scenario, out]
        for tone in self.tones:
            arguments += ["tone"] + [str(v) for v in tone]
        subprocess.run(arguments, check=True)
        self.info = read_info(os.path.join(out, "info.txt"))
        self.registers = read_registers(os.path.join(out, "registers.txt"))
        self.out = out


class Case:
    """One run of the top-level testbench."""

    def __init__(self, name, segments):
        self.name = name
        self.segments = segments
        self.events = []
        self.stops = []
        self.adc_delay = [0, 0, 0, 0]
        self.adc_drift = [0, 0, 0, 0]
        self.open_us = 20.0
        self.gains_us = 40.0
        self.link_us = 1050.0
        # time after the end of the last expected frame
        self.end_after_us = 0.0
        self.requests = []
        self.plusargs = {}
        # windows in which the datapath may be in reset
        self.quiet = [SUPERVISOR_RESET_US]
        self.expect_fail = None
        self.corrupt = None

    def event(self, time_us, code, a=0, b=0):
        self.events.append((time_us, code, a, b))

    def stop(self, time_us, length_us):
        self.stops.append((time_us, length_us))
        self.event(time_us, STATION_STOP)
        self.event(time_us + length_us, STATION_START)

    def edge(self, time_us):
        stopped = sum(min(length, max(0.0, time_us - start)) for start, length in self.stops)
        return int(round((time_us - stopped) / STATION_PERIOD_US))

    def configure(self, traffic, segment):
        pps = segment.pps_us
        end = traffic.writes(pps - 600.0, datapath_writes(segment.registers), "configuration")
        if end > pps - 150.0 or any(low < pps - 600.0 + 420.0 and pps - 600.0 < high for low, high in self.quiet):
            raise SystemExit("%s: the configuration before the PPS at %.0f us does not fit" % (self.name, pps))
        traffic.request(pps - 150.0, [tilehost.write(ARM, 1)], "arm")
        info = segment.info
        traffic.request(pps - 60.0, [tilehost.read(STATUS), tilehost.read(FIRST_LO), tilehost.read(FIRST_HI),
                                     tilehost.read(FIRST_OFFSET)],
                        "armed", {0: (0x3, 0x2), 1: (0xFFFF_FFFF, info["first_count"] & 0xFFFF_FFFF),
                                  2: (0xFFFF, info["first_count"] >> 32), 3: (0x3FF, info["first_offset"])})

    def build(self, out, tools):
        for index, segment in enumerate(self.segments):
            segment.build(os.path.join(out, "segment%d" % index), tools)
        first = self.segments[0]
        traffic = Traffic(BOARD_TILE)
        traffic.open(self.open_us)
        traffic.request(self.open_us + 10, [tilehost.read(IDENTITY), tilehost.write(SUPERVISOR_RETURN, 0)],
                        "identity", {0: (0xFFFF_FFFF, tilehost.IDENTITY)})
        traffic.writes(self.gains_us, gain_writes(first.registers), "gains", (SUPERVISOR_RESET_US,))
        for segment in self.segments:
            if segment.registers["gain"] != first.registers["gain"]:
                raise SystemExit("%s: the segments must share their gains" % self.name)
            self.configure(traffic, segment)
        for request in self.requests:
            request(traffic)
        traffic.write_stream(os.path.join(out, "phy_in.hex"))
        self.traffic = traffic

        if self.corrupt:
            self.corrupt(out)

        # the ADC model cannot take a negative delay
        last = self.segments[-1]
        end_us = (last.pps_us + STATION_PERIOD_US * (last.info["first_offset"] + 1024 * last.info["spectra"]) +
                  LAST_FRAME_US + self.end_after_us)
        run_ms = end_us / 1000.0
        for delay, drift in zip(self.adc_delay, self.adc_drift):
            if delay + min(0, drift) * run_ms < 0:
                raise SystemExit("%s: an ADC delay drifts below zero" % self.name)

        with open(os.path.join(out, "events.txt"), "w") as target:
            initial = []
            for adc in range(4):
                initial.append((0.0, ADC_DELAY, adc, self.adc_delay[adc]))
                initial.append((0.0, ADC_DRIFT, adc, self.adc_drift[adc]))
            initial.append((self.open_us, WATCH_OUTPUTS, 0, 1))
            initial.append((self.link_us, LINK_WATCH, 0, 1))
            for event in sorted(initial + self.events, key=lambda e: e[0]):
                target.write("%.3f %d %d %d\n" % event)

        args = {"name": self.name, "segments": len(self.segments), "end_us": end_us,
                "events": os.path.join(out, "events.txt"),
                "phy_in": os.path.join(out, "phy_in.hex"), "phy_out": os.path.join(out, "phy_out.hex")}
        checked = 0
        for index, segment in enumerate(self.segments):
            required = segment.info["frames"] if segment.required is None else segment.required
            checked += required + segment.tail
            args.update({"case%d" % index: segment.out, "first_count%d" % index: segment.info["first_count"],
                         "frames%d" % index: segment.info["frames"], "required%d" % index: required,
                         "tail%d" % index: segment.tail,
                         "pps_line%d" % index: segment.info["pps_line"],
                         "pps_edge%d" % index: self.edge(segment.pps_us),
                         "arm_second%d" % index: segment.registers["arm_second"]})
        args["min_checked"] = max(1, checked)
        args["end_us"] = math.ceil(end_us)
        args.update(self.plusargs)
        self.end_us = args["end_us"]
        return ["+%s" % key if value is None else "+%s=%s" % (key, value) for key, value in args.items()]


SHORT_SCENARIO = "tests/cases/top/short.cfg"
UNITY_SCENARIO = "tests/cases/top/unity_gain.cfg"
INVERTED_SCENARIO = "tests/cases/top/inverted.cfg"
PPS_US = 2850.0


def short_case():
    case = Case("short", [Segment(SHORT_SCENARIO, PPS_US)])
    case.adc_delay = [0, UI_PS // 2, 300, 300 + 9 * UI_PS // 10]
    case.adc_drift = [60, -60, 0, 100]
    return case


def four_state_case():
    # no gain writes, so that the slow four-state simulator reaches the frames sooner
    case = Case("four-state", [Segment(UNITY_SCENARIO, 1700.0)])
    case.adc_delay = [0, UI_PS // 2, 300, 300 + 9 * UI_PS // 10]
    case.adc_drift = [60, -60, 0, 100]
    return case


def second_adc_case():
    case = Case("second-adc-0ui", [Segment(SHORT_SCENARIO, PPS_US, spectra=3)])
    case.adc_delay = [300, 300, 500, 500]
    case.adc_drift = [-80, 80, 50, -50]
    return case


def swapped_case():
    case = Case("second-adc-swapped", [Segment(SHORT_SCENARIO, PPS_US, spectra=3)])
    case.adc_delay = [300, 300 + 9 * UI_PS // 10, 0, UI_PS // 2]
    return case


def tone_case():
    # full-scale tones in both polarizations of antenna 0, in bin 100
    tones = ((0, 2047, 100, 0.0), (1, 2047, 100, 0.25))
    case = Case("full-scale-tone", [Segment(SHORT_SCENARIO, PPS_US, spectra=3, tones=tones)])
    case.adc_delay = [0, UI_PS // 2, 0, UI_PS // 2]
    return case


def inverted_case():
    case = Case("inverted-band", [Segment(INVERTED_SCENARIO, PPS_US, spectra=3)])
    case.adc_delay = [0, UI_PS // 2, 0, 9 * UI_PS // 10]
    return case


def second_arm_case():
    case = Case("arm-second-6", [Segment(SHORT_SCENARIO, PPS_US, spectra=3, arm_second=6)])
    case.adc_delay = [0, 9 * UI_PS // 10, 0, UI_PS // 2]
    return case


def realign_case():
    # each side is held in reset by the host while its ADCs move, then trains again at the new phase
    spectra = 76
    case = Case("realign", [Segment(SHORT_SCENARIO, PPS_US, spectra=spectra, required=16, tail=16)])
    case.adc_delay = [0, UI_PS // 2, 300, 300 + 9 * UI_PS // 10]
    case.event(PPS_US, ALLOW_INVALID, 0, 1)
    steps = ((150, RESET_CAP_L, ((0, 700), (1, 700 + 9 * UI_PS // 10))),
             (750, RESET_CAP_R, ((2, 1800), (3, 1800))),
             (1350, RESET_CAP_L, ((0, 2400), (1, 2400 + UI_PS // 2))),
             (1950, RESET_CAP_R, ((2, 0), (3, UI_PS // 2))))
    for offset, bit, delays in steps:
        for adc, delay in delays:
            case.event(PPS_US + offset + 2, ADC_DELAY, adc, delay)

    def capture_resets(traffic):
        for offset, bit, delays in steps:
            traffic.request(PPS_US + offset, [tilehost.write(DOMAIN_RESET, bit)], "capture reset %x" % bit)
            traffic.request(PPS_US + offset + 5, [tilehost.write(DOMAIN_RESET, 0)], "capture release %x" % bit)

    case.requests.append(capture_resets)
    case.plusargs["min_checked"] = 16 + 16 + 4 * 8
    return case


def datapath_reset_case():
    # a lone clk_dp reset in mid-traffic, then accesses swept over the first cycles after it ends
    case = Case("datapath-reset", [Segment(SHORT_SCENARIO, PPS_US, spectra=4, required=16)])
    start = PPS_US + 160
    case.event(start - 1, ALLOW_CUT, 0, 1)
    case.event(start - 1, ALLOW_INVALID, 0, 1)

    def judge(step):
        def check(results):
            faults = []
            head, tail = results[:4 + step], results[4 + step:]
            if any(r["status"] != tilehost.OP_OK for r in head):
                return ["an access before the release failed: %s" % [r["status"] for r in head]]
            first = tail[0]["status"]
            if first == tilehost.OP_IN_RESET:
                if any(r["status"] != tilehost.OP_SKIPPED for r in tail[1:]):
                    faults.append("operations after IN_RESET were not skipped")
            elif first == tilehost.OP_OK:
                if [r["status"] for r in tail] != [tilehost.OP_OK] * 3:
                    faults.append("statuses after the release: %s" % [r["status"] for r in tail])
                elif tail[1]["data"][0] != 0x100 + step:
                    faults.append("TILE reads %08x after writing %08x" % (tail[1]["data"][0], 0x100 + step))
                elif tail[2]["data"][0] & 0x3:
                    faults.append("STATUS %08x after the reset, the arm ran again" % tail[2]["data"][0])
            else:
                faults.append("first access after the release has status %d" % first)
            return faults
        return check

    def sweep(traffic):
        for step in range(8):
            ops = [tilehost.write(ARM_SECOND, 100 + step), tilehost.write(ARM, 1),
                   tilehost.write(DOMAIN_RESET, RESET_DP), tilehost.write(DOMAIN_RESET, 0)]
            ops += [tilehost.read(SCRATCH)] * step
            ops += [tilehost.write(TILE, 0x100 + step), tilehost.read(TILE), tilehost.read(STATUS)]
            traffic.request(start + 20 * step, ops, "reset sweep %d" % step, judge=judge(step))

    case.requests.append(sweep)
    case.plusargs["full_time"] = None
    case.plusargs["end_us"] = int(start + 8 * 20 + 40)
    return case


def station_stop_case():
    # stops of 150 ns and 1 ms, each followed by a restart on a newly armed PPS second
    first_pps = PPS_US
    second_pps = first_pps + 1150
    third_pps = second_pps + 3900
    case = Case("station-stop", [Segment(SHORT_SCENARIO, first_pps, spectra=3, required=16),
                                 Segment(SHORT_SCENARIO, second_pps, spectra=3, arm_second=2, required=16),
                                 Segment(SHORT_SCENARIO, third_pps, spectra=2, arm_second=3, required=16)])
    case.adc_delay = [0, UI_PS // 2, 300, 300 + 9 * UI_PS // 10]
    first_stop = first_pps + 150
    second_stop = second_pps + 150
    case.stop(first_stop, 0.15)
    case.stop(second_stop, 1000.0)
    for stop, pps in ((first_stop, second_pps), (second_stop, third_pps)):
        case.event(stop, ALLOW_INVALID, 0, 1)
        case.event(stop, ALLOW_RESTART, 0, 1)
        case.event(stop, ALLOW_CUT, 0, 8)
        case.event(stop, TOLERATE_IDLE, 0, 1)
        case.event(stop, LATENCY_CHECK, 0, 0)
        case.event(pps - 50, STOP_WATCH, 0, 0)
        case.event(pps - 50, TOLERATE_IDLE, 0, 0)
        case.event(pps - 50, ALLOW_CUT, 0, 0)
        case.event(pps - 50, LATENCY_CHECK, 0, 1)

    # the host port answers throughout, and the datapath reports the lost clock
    def during(traffic):
        lost = {0: (0xC, 0xC)}
        for offset in (2.0, 20.0, 300.0, 900.0):
            traffic.request(second_stop + offset, [tilehost.read(STATUS), tilehost.read(IDENTITY)],
                            "status %.0f us into the stop" % offset, lost)
        traffic.request(first_stop + 20.0, [tilehost.read(IDENTITY), tilehost.read(SCRATCH)], "after the short stop")

    case.requests.append(during)
    return case


def planted_frame_case():
    case = short_case()
    case.name = "planted-frame"
    case.segments[0].overrides["spectra"] = 2

    def corrupt(out):
        path = os.path.join(out, "segment0", "frames.hex")
        with open(path) as source:
            lines = source.readlines()
        lines[522 * 9 + 200] = "%04x\n" % (int(lines[522 * 9 + 200], 16) ^ 0x0100)
        with open(path, "w") as target:
            target.writelines(lines)

    case.corrupt = corrupt
    case.expect_fail = "data 1"
    return case


def planted_reply_case():
    case = short_case()
    case.name = "planted-reply"
    case.segments[0].overrides["spectra"] = 1

    def wrong_identity(traffic):
        traffic.request(PPS_US + 60, [tilehost.read(IDENTITY)], "planted identity", {0: (0xFFFF_FFFF, 0x4C42_0002)})

    case.requests.append(wrong_identity)
    case.expect_fail = "planted identity"
    return case


def planted_latency_case():
    case = short_case()
    case.name = "planted-latency"
    case.plusargs["latency_plant_ns"] = 8.4
    case.expect_fail = "ERROR latency"
    return case


def planted_unknown_case():
    # an unknown LED output for 1 us, which only the four-state simulator can see
    case = short_case()
    case.name = "planted-unknown"
    case.event(40.0, FORCE_UNKNOWN, 0, 1)
    case.event(41.0, FORCE_UNKNOWN, 0, 0)
    case.plusargs["end_us"] = 50
    case.plusargs["full_time"] = None
    case.expect_fail = "ERROR unknown output"
    return case


CASES = {case().name: case for case in (short_case, four_state_case, second_adc_case, swapped_case, tone_case, inverted_case,
                                        second_arm_case, realign_case, datapath_reset_case, station_stop_case,
                                        planted_frame_case, planted_reply_case, planted_latency_case,
                                        planted_unknown_case)}

SUITES = {
    "short": ["short"],
    "icarus": ["planted-unknown", "four-state"],
    "full": ["short", "four-state", "second-adc-0ui", "second-adc-swapped", "full-scale-tone", "inverted-band", "arm-second-6",
             "realign", "datapath-reset", "station-stop", "planted-frame", "planted-reply", "planted-latency"],
}


LATENCIES = {}


def run_case(name, args):
    case = CASES[name]()
    out = os.path.join(args.out, name)
    start = time.time()
    plusargs = case.build(out, args.tools)
    log = os.path.join(out, "sim.log")
    if os.path.exists(os.path.join(out, "phy_out.hex")):
        os.remove(os.path.join(out, "phy_out.hex"))
    command = ([args.binary] if args.sim == "verilator" else ["vvp", "-n", args.binary]) + plusargs
    with open(os.path.join(out, "command.txt"), "w") as target:
        target.write(" ".join(command) + "\n")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return False, "time-out after %d s" % args.timeout
    faults = []
    with open(log) as source:
        text = source.read()
    if code != 0:
        faults.append("simulator exit code %d" % code)
    if not re.search(r"^PASS %s$" % re.escape(case.name), text, re.M):
        line = re.search(r"^FAIL .*$", text, re.M)
        faults.append(line.group(0) if line else "no PASS line in %s" % log)
    faults += case.traffic.check(os.path.join(out, "phy_out.hex"), case.end_us)
    for line in re.findall(r"^%s: .*$" % re.escape(case.name), text, re.M):
        print("    " + line)
    for fault in faults[:10]:
        print("    " + fault)
    elapsed = "%.0f s" % (time.time() - start)
    latency = re.search(r"^%s: latency ([0-9.]+) ns$" % re.escape(case.name), text, re.M)
    if latency and not faults:
        LATENCIES[case.name] = float(latency.group(1))
    if case.expect_fail:
        # a planted fault passes when the run fails for that reason and no other
        caught = any(case.expect_fail in fault for fault in faults) or case.expect_fail in text
        return bool(faults) and caught, elapsed + ", planted fault " + ("caught" if caught else "missed")
    return not faults, elapsed


LINK_PLANTS = ("crc", "payload", "expected", "count", "cadence", "drop", "idle", "slot")


def run_link(args):
    """The receiver and checker on model link words, then once on every planted fault."""
    passed, failed = run_replies(args)
    for plant in ("none",) + LINK_PLANTS:
        command = ([args.binary] if args.sim == "verilator" else ["vvp", "-n", args.binary])
        command += ["+case=%s" % args.vectors, "+plant=%s" % plant]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout, cwd=ROOT)
            text, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired:
            text, code = "", -1
        with open(os.path.join(args.out, "link-%s.log" % plant), "w") as log:
            log.write(text)
        verdict = re.search(r"^(PASS|FAIL) tb_link plant=%s$" % plant, text, re.M)
        wanted = "PASS" if plant == "none" else "FAIL"
        ok = code == 0 and verdict is not None and verdict.group(1) == wanted
        summary = re.search(r"^tb_link: .*$", text, re.M)
        name = "link" if plant == "none" else "link-planted-" + plant
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, (": " + summary.group(0)) if summary else ""))
        passed, failed = passed + ok, failed + (not ok)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def reply_stream(traffic, path, plant=None):
    """Replies of the reference bridge in tilehost.py to every request, as the PHY receiver writes them."""
    bridge = tilehost.Bridge()
    items = []
    for item in traffic.items:
        reply = bridge.receive(0, item["datagram"])
        if reply is None or (plant == "drop" and item["label"] == "scratch"):
            continue
        reply = bytearray(reply)
        if plant == "value" and item["label"] == "scratch":
            reply[-1] ^= 0x01
        packet = ethframes.udp(TILE_IP, HOST_IP, ethframes.REG_PORT, HOST_PORT, bytes(reply), with_checksum=False)
        frame = ethframes.ethernet(HOST_MAC, traffic.tile_mac, 0x0800, ethframes.ipv4(TILE_IP, HOST_IP, 17, packet))
        copies = 2 if plant == "twice" and item["label"] == "scratch" else 1
        for _ in range(copies):
            items += [20, ethframes.PREAMBLE + frame]
    ethframes.write_stream(path, items)


def run_replies(args):
    """The reply check on replies of the reference bridge, then on three planted faults."""
    passed = failed = 0
    for plant in (None, "value", "drop", "twice"):
        traffic = Traffic(BOARD_TILE)
        traffic.open(20.0)
        traffic.request(30.0, [tilehost.read(IDENTITY), tilehost.write(SCRATCH, 0x1234_5678)], "identity",
                        {0: (0xFFFF_FFFF, tilehost.IDENTITY)})
        traffic.request(40.0, [tilehost.read(SCRATCH)], "scratch", {0: (0xFFFF_FFFF, 0x1234_5678)})
        traffic.number()
        path = os.path.join(args.out, "replies-%s.hex" % (plant or "good"))
        reply_stream(traffic, path, plant)
        faults = traffic.check(path, 1000.0)
        ok = not faults if plant is None else bool(faults)
        name = "replies" if plant is None else "replies-planted-" + plant
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, (": " + faults[0]) if faults else ""))
        passed, failed = passed + ok, failed + (not ok)
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suite", choices=sorted(SUITES) + sorted(CASES) + ["link"])
    parser.add_argument("--sim", choices=("verilator", "icarus"), required=True)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--tools")
    parser.add_argument("--vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.suite == "link":
        return run_link(args)

    names = SUITES.get(args.suite, [args.suite])
    passed = failed = 0
    for name in names:
        ok, note = run_case(name, args)
        print("%s %s (%s)" % ("PASS" if ok else "FAIL", name, note))
        passed, failed = passed + ok, failed + (not ok)

    # every start of every passing run must show the same latency
    if len(LATENCIES) > 1:
        low, high = min(LATENCIES.values()), max(LATENCIES.values())
        ok = high - low <= 1.0
        print("%s latency-across-runs (%.1f to %.1f ns over %d runs)" % ("PASS" if ok else "FAIL", low, high,
                                                                         len(LATENCIES)))
        passed, failed = passed + ok, failed + (not ok)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
