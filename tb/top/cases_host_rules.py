# tbtop.py executes this file in its own namespace after its case table, so its names need no import.

HOST_RULES_SUITES = ("full", "corner", "host-rules")

# beam 1 against input 3, three spectra from n0, frozen well before PPS + 230 us
HOST_RULES_INTEGRATION = (1, 3, 15, 0, 3)
HOST_RULES_READ_US = PPS_US + 330.0
HOST_RULES_BLOCK = 170

HOST_RULES_STATION = (0xF, 4 | 1 << 3)


def host_rules_case(name):
    segment = Segment(SHORT_SCENARIO, PPS_US, spectra=8, required=48, integrate=HOST_RULES_INTEGRATION)
    case = Case(name, [segment])
    case.adc_delay = [0, UI_PS // 2, 300, 300 + 9 * UI_PS // 10]
    case.plusargs["full_time"] = None
    return case, segment


def host_rules_freeze(traffic, segment):
    traffic.request(PPS_US - 100, integration_ops(segment), "integration")
    traffic.request(PPS_US + 230, [tilehost.write(ARM_SECOND, 100), tilehost.write(ARM, 1), tilehost.read(CORR_STATUS)],
                    "frozen", {2: (0x3, 3)})


def host_rules_statuses(want):
    """The status of each operation, and 0 in every data word of an operation that did not complete."""
    def judge(results):
        faults = []
        got = [result["status"] for result in results]
        if got != want:
            faults.append("statuses %s, %s expected" % (got, want))
        for index, result in enumerate(results):
            nonzero = [position for position, word in enumerate(result["data"]) if word]
            if result["status"] != tilehost.OP_OK and nonzero:
                faults.append("operation %d at %08x: %d of %d data words are not 0, the first is word %d (%08x)" %
                              (index, result["addr"], len(nonzero), len(result["data"]), nonzero[0],
                               result["data"][nonzero[0]]))
        return faults
    return judge


def host_rules_stop(case, stop_us, length_us):
    case.stop(stop_us, length_us)
    case.event(stop_us, ALLOW_INVALID, 0, 1)
    case.event(stop_us, ALLOW_RESTART, 0, 1)
    case.event(stop_us, ALLOW_CUT, 0, 8)
    case.event(stop_us, TOLERATE_IDLE, 0, 1)
    case.event(stop_us, LATENCY_CHECK, 0, 0)


def block_stop_case(name, stops, status):
    # The station clock stops about twenty words into a block read of the frozen accumulators, and
    # the bridge holds the clk_dp accesses. After a single stop the held access waits for the
    # supervisor's return, whose datapath reset releases the window before the end check. A stop in
    # every lock wait of the return keeps the hold going until the bridge's hold limit ends the
    # access with TIMEOUT. In both cases the block did not complete and every data word must read 0.
    def make():
        case, segment = host_rules_case(name)
        for offset, length in stops:
            host_rules_stop(case, HOST_RULES_READ_US + offset, length)
        back = HOST_RULES_READ_US + max(offset + length for offset, length in stops)

        def requests(traffic):
            host_rules_freeze(traffic, segment)
            traffic.request(PPS_US + 240, [tilehost.block_read(ACC, 16)], "window",
                            {0: [(0xFFFF_FFFF, word) for word in segment.accumulators[:16]]})
            case.notes.append("%d of the %d model words of the block are not 0" %
                              (sum(1 for word in segment.accumulators[:HOST_RULES_BLOCK] if word), HOST_RULES_BLOCK))
            traffic.request(HOST_RULES_READ_US, [tilehost.block_read(ACC, HOST_RULES_BLOCK)], "block across the stop",
                            judge=host_rules_statuses([status]))
            traffic.request(back + 60.0, [tilehost.read(SUPERVISOR_STATUS), tilehost.read(RESTART_COUNT),
                                          tilehost.read(CORR_STATUS)], "after the return",
                            {0: HOST_RULES_STATION, 1: (0xFFFF, 2), 2: (0x3, 0)})
            case.plusargs["end_us"] = int(back + 80.0)

        case.requests.append(requests)
        return case
    return make


register(block_stop_case("block-read-release", [(4.0, 4.0)], tilehost.OP_NOT_FROZEN), suites=HOST_RULES_SUITES)

# a lock wait takes about 10.3 us, and a stop every 8 us cuts each one short
register(block_stop_case("block-read-timeout", [(4.0 + 8.0 * step, 1.0) for step in range(5)], tilehost.OP_TIMEOUT),
         suites=HOST_RULES_SUITES)


HOST_RULES_UNALIGNED = {"correlator": [(0x0104_0002, 1), (0x0104_0001, 3), (0x0105_FFF3, 2)],
                   "transient": [(0x0280_0006, 1), (0x0280_0003, 4), (0x02FF_FFF9, 1)]}


def block_unaligned_case():
    # Unaligned block reads inside both windows, first while neither is frozen and then in FROZEN,
    # each answered "bad address" with zeros. The read refused flags must stay clear, because no
    # word may be read.
    case, segment = host_rules_case("block-read-unaligned")
    bad = host_rules_statuses([tilehost.OP_BAD_ADDRESS, tilehost.OP_SKIPPED])

    def unaligned(traffic, time_us, window, label):
        for addr, words in HOST_RULES_UNALIGNED[window]:
            traffic.request(time_us, [tilehost.block_read(addr, words), tilehost.read(SCRATCH)],
                            "%s %08x %s" % (window, addr, label), judge=bad)
            time_us += 5.0
        return time_us

    def requests(traffic):
        host_rules_freeze(traffic, segment)

        # neither window frozen
        traffic.request(PPS_US + 10, [tilehost.write(CORR_FLAGS, 0x3), tilehost.write(TB_FLAGS, 0x1F)], "flags cleared")
        time_us = unaligned(traffic, PPS_US + 15, "correlator", "while accumulating")
        time_us = unaligned(traffic, time_us, "transient", "while idle")
        traffic.request(time_us, [tilehost.block_read(ACC, 4)], "aligned correlator block",
                        judge=host_rules_statuses([tilehost.OP_NOT_FROZEN]))
        traffic.request(time_us + 5, [tilehost.block_read(TB_BUFFER, 4)], "aligned transient block",
                        judge=host_rules_statuses([tilehost.OP_NOT_FROZEN]))
        traffic.request(time_us + 10, [tilehost.read(CORR_FLAGS), tilehost.read(TB_FLAGS)], "no read refused",
                        {0: (0x1, 0), 1: (0x1, 0)})

        # transient buffer frozen
        traffic.request(PPS_US + 60, [tilehost.write(TB_FLAGS, 0x1F), tilehost.write(TB_CONTROL, 1),
                                      tilehost.read(TB_STATUS)], "record", {2: (0x7, TB_RECORD)})
        traffic.request(PPS_US + 85, [tilehost.write(TB_CONTROL, 2)], "freeze")
        traffic.request(PPS_US + 95, [tilehost.read(TB_STATUS)], "transient frozen", {0: (0x7, TB_FROZEN)})
        time_us = unaligned(traffic, PPS_US + 100, "transient", "in FROZEN")
        traffic.request(time_us, [tilehost.block_read(TB_BUFFER, 4)], "aligned transient block in FROZEN",
                        judge=host_rules_statuses([tilehost.OP_OK]))

        # correlator frozen
        unaligned(traffic, PPS_US + 240, "correlator", "in FROZEN")
        traffic.request(PPS_US + 260, [tilehost.block_read(ACC, 16)], "aligned correlator block in FROZEN",
                        {0: [(0xFFFF_FFFF, word) for word in segment.accumulators[:16]]})
        case.plusargs["end_us"] = int(PPS_US + 280)

    case.requests.append(requests)
    return case


register(block_unaligned_case, suites=HOST_RULES_SUITES)
