# tbtop.py executes this file in its own namespace after its case table, so its names need no import.

COUNT_LO = DP + 0x020
DELAY = DP + 0x2000
PHASOR_STATUS = DP + 0x400C
SPECTRUM_US = 1024 * STATION_PERIOD_US

# ticks from the PPS edge to the tick that takes it, and the top level's PPS_LAG
PPS_DETECT_TICKS = 2
PPS_LAG = 10

# A request reaches the clk_dp bus about 0.94 us after it starts to arrive, and each further
# operation about 0.36 us later. The first of three writes arrives 1.13 us after the start.
FIRST_OP_US = 0.94
NEXT_OP_US = 0.36
RESET_REQUEST_US = 1.13

# Input delays 0.6 samples apart and beams within 1.5 samples of their mean, so that the coarse
# delays of any two inputs of the two sets lie within 16 samples of the residuals and a mixed set
# raises no delay-limit flag. The second set points every beam 4.5 samples later.
RULES_DELAYS = ["delay %d %.2f" % (i, 2.0 + 0.6 * i) for i in range(16)]
RULES_BEAMS = (30.0, 28.5, 31.25, 30.5)
RULES_FIRST = RULES_DELAYS + ["beam %d %.2f" % (b, d) for b, d in enumerate(RULES_BEAMS)]
RULES_NEXT = RULES_DELAYS + ["beam %d %.2f" % (b, d + 4.5) for b, d in enumerate(RULES_BEAMS)]


def eval_start_us(segment, count):
    """Time of the eval_start of a count of an armed segment, one tick before its blk_start."""
    ticks = PPS_DETECT_TICKS + PPS_LAG + segment.info["first_offset"] + L0 - 1
    return segment.pps_us + ticks * STATION_PERIOD_US + (count - segment.info["first_count"]) * SPECTRUM_US


def read_delays(path):
    delays = {}
    with open(path) as source:
        for line in source:
            fields = [int(value) for value in line.split()]
            delays[fields[0]] = (fields[1:17], fields[17])
    return delays


class CarriedSegment(Segment):
    """A segment whose phasor state carries over from the segment before it. top_case writes the
    stimulus and registers, and phasor_rules_case the frames and coarse delays."""

    def __init__(self, scenario, pps_us, before, rearm=None, **options):
        super().__init__(scenario, pps_us, **options)
        self.before = before
        # spectra of the first run, commit count after n0, and whether the commit arms late
        self.rearm = rearm

    def build(self, out, tools):
        super().build(out, tools)
        tool = os.path.join(tools, "phasor_rules_case")
        if not os.path.exists(tool):
            raise SystemExit("%s is missing, it is built beside top_case" % tool)
        arguments = [tool, os.path.join(self.before.out, "scenario.cfg"), os.path.join(out, "scenario.cfg"), out]
        if self.rearm:
            spectra, offset, late = self.rearm
            self.stop = self.before.info["first_count"] + spectra - 1
            self.commit = self.info["first_count"] + offset
            arguments += ["rearm", str(self.stop), str(self.commit), "late" if late else "early"]
        subprocess.run(arguments, check=True)
        self.delays = read_delays(os.path.join(out, "delays.txt"))


def delay_judge(segment, pending):
    """The coarse delays of n0 as the filter uses them, and the commit still pending."""
    def judge(results):
        coarse = segment.delays[segment.info["first_count"]][0]
        faults = []
        if any(r["status"] != tilehost.OP_OK for r in results):
            return ["statuses %s" % [r["status"] for r in results]]
        read = [r["data"][0] & 0xFF for r in results[:16]]
        if read != coarse:
            faults.append("D_i of n0 read %s, the model gives %s" % (read, coarse))
        if results[16]["data"][0] & 1 != pending:
            faults.append("PHASOR_STATUS %08x in spectrum n0, commit pending %d expected" %
                          (results[16]["data"][0], pending))
        return faults
    return judge


def commit_abort_case(name, ahead):
    # Set A runs, set B waits in the shadow bank, and the tile is re-armed 200 us before the next
    # edge. In the plain case the commit of B for n0 arms 1.4 us before the eval_start of n0, inside
    # the short pass, and must take effect at n0 + 1 with n0 formed from A alone. In the ahead case
    # it names n0 + 3 and arms during the stop, so the short pass ends but A must run until n0 + 3.
    def make():
        spectra = 17
        first = Segment(SHORT_SCENARIO, PPS_US, spectra=spectra, lines=RULES_FIRST)
        arm_us = PPS_US + 4.8 + (spectra - 0.5) * SPECTRUM_US
        edge = arm_us + 200.0
        offset = 3 if ahead else 0
        second = CarriedSegment(SHORT_SCENARIO, edge, first, rearm=(spectra, offset, not ahead),
                                spectra=5 if ahead else 4, arm_second=2, lines=RULES_NEXT)
        case = Case(name, [first, second])
        case.adc_delay = [0, UI_PS // 2, 300, 300 + 9 * UI_PS // 10]
        case.event(arm_us, ALLOW_RESTART, 0, 1)

        def configure(traffic, segment):
            if segment is first:
                Case.configure(case, traffic, segment)
                return
            pairs = [pair for pair in datapath_writes(segment.registers) if BANK <= pair[0] < GAIN]
            traffic.writes(PPS_US + 100.0, pairs, "set B")
            rearm = [tilehost.write(ARM_SECOND, case.arm_register(segment)), tilehost.write(ARM, 1)]
            traffic.request(arm_us - FIRST_OP_US - NEXT_OP_US, rearm, "re-arm")
            traffic.request(edge - 150.0, [tilehost.read(COUNT_LO), tilehost.read(STATUS)], "stopped",
                            {0: (0xFFFF_FFFF, (first.info["first_count"] + spectra - 1) & 0xFFFF_FFFF),
                             1: (0x3, 0x2)})
            evaluation = eval_start_us(segment, segment.info["first_count"])
            commit = [tilehost.write(COMMIT_LO, second.commit & 0xFFFF_FFFF),
                      tilehost.write(COMMIT_HI, second.commit >> 32)]
            if ahead:
                traffic.request(edge - 100.0, commit, "commit for n0 + 3")
            else:
                traffic.request(evaluation - 1.4 - FIRST_OP_US - NEXT_OP_US, commit, "commit for n0")
            traffic.request(evaluation + 15.0, [tilehost.read(DELAY + 4 * i) for i in range(16)] +
                            [tilehost.read(PHASOR_STATUS)], "delays of n0", judge=delay_judge(second, 1))

        case.configure = configure
        return case
    return make


def seed_assertion():
    def check(text):
        found = re.findall(r"^.*seed request dropped.*$", text, re.M)
        return ["assertion: %s" % line.strip() for line in found[:3]]
    return check


def dp_reset_case(index, offset_us):
    # One request writes DOMAIN_RESET bit 0 to 1 and back to 0 offset_us after a blk_start, while the
    # scheduler pushes the seeds and steps of the next spectrum. TILE, INVERTED, ENABLE, the commit
    # for n0 and the arm follow, and the bank keeps the set of the first run.
    # The pushes come in groups of eight every 0.6 us, and the reset leaves some of them in flight
    # only within about 0.1 us of the middle of a group. TILE is written first in the reset request
    # because the bench reports the time of that write, and the landing is checked to 0.05 us.
    def make():
        spectra = 14
        first = Segment(SHORT_SCENARIO, PPS_US, spectra=spectra)
        name = "dp-reset-short-%d" % index
        start = PPS_US + (PPS_DETECT_TICKS + PPS_LAG + 128 + L0) * STATION_PERIOD_US + 10 * SPECTRUM_US
        reset_us = start + offset_us
        edge = reset_us + 400.0
        second = CarriedSegment(SHORT_SCENARIO, edge, first, spectra=3, arm_second=2)
        case = Case(name, [first, second])
        case.adc_delay = [0, UI_PS // 2, 300, 300 + 9 * UI_PS // 10]
        first.required = 8 * int((reset_us - PPS_US - LAST_FRAME_US - 10.0) / SPECTRUM_US)
        for code in (ALLOW_CUT, TOLERATE_IDLE, ALLOW_INVALID):
            case.event(reset_us - 2.0, code, 0, 1)
            case.event(edge - 50.0, code, 0, 0)
        case.event(reset_us - 2.0, ALLOW_RESTART, 0, 1)
        case.quiet.append((reset_us - 2.0, reset_us + 2.0))

        def configure(traffic, segment):
            if segment is first:
                Case.configure(case, traffic, segment)
                return
            registers = segment.registers
            reset = [tilehost.write(TILE, registers["tile"]), tilehost.write(DOMAIN_RESET, RESET_DP),
                     tilehost.write(DOMAIN_RESET, 0)]
            traffic.request(reset_us - RESET_REQUEST_US, reset, "short datapath reset")
            ops = [tilehost.write(TILE, registers["tile"]), tilehost.write(INVERTED, registers["inverted"]),
                   tilehost.write(ENABLE_LO, 0xFFFF_FFFF), tilehost.write(ENABLE_HI, 0xFFFF_FFFF),
                   tilehost.write(COMMIT_LO, segment.info["first_count"] & 0xFFFF_FFFF),
                   tilehost.write(COMMIT_HI, segment.info["first_count"] >> 32),
                   tilehost.write(ARM_SECOND, case.arm_register(segment)),
                   tilehost.write(ARM, 1)]
            traffic.request(reset_us + 30.0, ops, "after the reset")
            traffic.request(edge - 60.0, [tilehost.read(STATUS), tilehost.read(FIRST_LO), tilehost.read(PHASOR_STATUS)],
                            "armed again", {0: (0x3, 0x2), 1: (0xFFFF_FFFF, segment.info["first_count"] & 0xFFFF_FFFF),
                                            2: (0x1, 0x1)})

        def landing(text):
            pattern = r"^%s: clk_dp write %08x to 000014 at ([0-9.]+) us, datapath reset 0$" % (re.escape(name),
                                                                                              first.registers["tile"])
            writes = [float(t) for t in re.findall(pattern, text, re.M)]
            near = [t for t in writes if abs(t - reset_us) < 5.0]
            if len(near) != 1:
                return ["%d TILE writes seen next to the reset, 1 expected" % len(near)]
            case.notes.append("reset request reached clk_dp %.3f us after the computed blk_start" % (near[0] - start))
            if abs(near[0] - reset_us) > 0.05:
                return ["reset request reached clk_dp at %.3f us, %.3f us intended" % (near[0], reset_us)]
            return []

        case.configure = configure
        case.log_checks += [seed_assertion(), landing]
        return case
    return make


register(commit_abort_case("commit-abort", False), suites=("full", "corner", "phasor-rules"))
register(commit_abort_case("commit-abort-ahead", True), suites=("full", "corner", "phasor-rules"))
for number, offset in enumerate((3.39, 5.19, 6.99, 8.19)):
    register(dp_reset_case(number, offset), suites=("full", "corner", "phasor-rules"))
