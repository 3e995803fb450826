# ============================================================================
# tucana_mic.py  Cycle-exact reference model of Tucana-MIC
# ============================================================================

import zlib
from collections import namedtuple

import numpy as np

# Time base in picoseconds
CLK_PERIOD  = 941
CLK_FIRST   = 470
PCLK_PERIOD = 10000
PCLK_FIRST  = 5250
PCLK_DRIVE  = 250

# Data path sizes
LANES         = 64
TILES         = 8
LANES_PER_TILE = 8
WINDOW        = 16
BUFFER_DELAY  = 37
STIMULUS_WORDS = 2048

# Pipeline depths in clk edges, counted from the input register load
RAW_STAGE     = 1
DELAYED_STAGE = BUFFER_DELAY + 5
OUTPUT_STAGE  = BUFFER_DELAY + 10
ESTIMATE_LOAD = 16
PENDING_LOAD  = 20
ACK_DELAY     = 48

# APB register offsets
ENABLE      = 0x000
THRESHOLD0  = 0x004
THRESHOLD1  = 0x008
THRESHOLD2  = 0x00C
LEVEL0      = 0x010
LEVEL1      = 0x014
LEVEL2      = 0x018
LEVEL3      = 0x01C
GAIN_VALUE  = 0x020
GAIN_RATE   = 0x024
COMMIT      = 0x028
SNAPSHOT    = 0x02C
STATUS      = 0x030
HOLD        = 0x034
ESTIMATE0   = 0x040

STAGING_OFFSETS = [ENABLE, THRESHOLD0, THRESHOLD1, THRESHOLD2,
                   LEVEL0, LEVEL1, LEVEL2, LEVEL3, GAIN_VALUE, GAIN_RATE]
STAGING_RESET   = [0x000, 0xC00, 0x000, 0x400,
                   0xA00, 0xE00, 0x200, 0x600, 0x400, 0x040]

HOLD_RESET  = 0

ConfigSet = namedtuple("ConfigSet", "thresholds levels gain_value gain_rate enable hold")


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def saturate(value, bits):
    low  = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def slice_sample(x, thresholds):
    t0, t1, t2 = thresholds
    return (x >= t0).astype(np.int64) + (x >= t1) + (x >= t2)


def slice_scalar(x, thresholds):
    return sum(1 for t in thresholds if x >= t)


def window_mean(total, count):
    return saturate((32 * total + count) // (2 * count), 16)


def kalman_update(value, rate, total, count, gain_value, gain_rate, enable, hold=0):
    if not enable:
        return 0, 0

    # A held update keeps every level, as a level without samples does
    if hold or count == 0:
        return value, rate
    mean       = window_mean(total, count)
    predicted  = saturate(value + ((rate + 8) >> 4), 16)
    innovation = mean - predicted
    new_value  = saturate(predicted + ((gain_value * innovation + 2048) >> 12), 16)
    new_rate   = saturate(rate + ((gain_rate * innovation + 128) >> 8), 16)
    return new_value, new_rate


def interpolated_beat(previous, current, position):
    return 1024 * previous + (current - previous) * (position + 1)


def round_beat(beat):
    return (beat + 8192) >> 14


def correct_scalar(x, beat, enable):
    if not enable:
        return x
    return saturate(x - round_beat(beat), 12)


def point_lane(lane, points):
    point = (lane * points) // 8
    return -((-8 * point) // points)


def set_from_registers(registers, hold=HOLD_RESET):
    enable     = registers[0] & 1
    thresholds = tuple(signed(registers[1 + i], 12) for i in range(3))
    levels     = tuple(signed(registers[4 + i], 12) for i in range(4))
    return ConfigSet(thresholds, levels, registers[8] & 0xFFF, registers[9] & 0xFFF, enable,
                     hold & 1)


DEFAULT_SET = set_from_registers(STAGING_RESET, HOLD_RESET)


def output_crc(valid, data, decisions):
    word = valid
    for lane in range(LANES - 1, -1, -1):
        word = (word << 2) | int(decisions[lane])
    for lane in range(LANES - 1, -1, -1):
        word = (word << 12) | (int(data[lane]) & 0xFFF)
    return zlib.crc32(word.to_bytes(113, "little"))


IDLE_CRC = zlib.crc32(bytes(113))


# ----------------------------------------------------------------------------
# Core domain (clk)
# ----------------------------------------------------------------------------

Word = namedtuple("Word", "valid index position first change")
Output = namedtuple("Output", "valid data decisions")


class FrontEnd:
    # Slice, error and window accumulators of all eight tiles

    def __init__(self):
        self.reset()

    def reset(self):
        self.sums   = [0, 0, 0, 0]
        self.counts = [0, 0, 0, 0]

    def accumulate(self, samples, config):
        decisions = slice_sample(samples, config.thresholds)
        errors    = samples - np.array(config.levels, dtype=np.int64)[decisions]
        for level in range(4):
            chosen = decisions == level
            self.sums[level]   += int(errors[chosen].sum())
            self.counts[level] += int(chosen.sum())

    def close(self):
        result = (self.sums, self.counts)
        self.reset()
        return result


class Estimator:
    # Kalman state per level and the estimate registers

    def __init__(self):
        self.reset()

    def reset(self):
        self.value     = [0, 0, 0, 0]
        self.rate      = [0, 0, 0, 0]
        self.estimate  = [0, 0, 0, 0]
        self.level3_loaded = 0
        self.loads     = {}

    def update(self, edge, sums, counts, config):
        results = []
        for level in range(4):
            value, rate = kalman_update(self.value[level], self.rate[level],
                                        sums[level], counts[level],
                                        config.gain_value, config.gain_rate, config.enable,
                                        config.hold)
            self.value[level] = value
            self.rate[level]  = rate
            self.loads[edge + ESTIMATE_LOAD + level] = (level, value)
            results.append(value)
        return results

    def clock(self, edge):
        load = self.loads.pop(edge, None)
        self.level3_loaded = 0
        if load is not None:
            level, value = load
            self.estimate[level] = value
            self.level3_loaded = int(level == 3)


class BackEnd:
    # Tile estimates, back-end set, interpolation, select, subtract, re-slice

    def __init__(self, stimulus, points):
        self.stimulus = stimulus
        lanes = np.arange(LANES)
        self.lane_position = (lanes // LANES_PER_TILE) * LANES_PER_TILE + np.array(
            [point_lane(lane % LANES_PER_TILE, points) for lane in lanes])
        self.reset()

    def reset(self):
        self.pending  = [0, 0, 0, 0]
        self.fresh    = [0, 0, 0, 0]
        self.current  = [0, 0, 0, 0]
        self.previous = [0, 0, 0, 0]
        self.config   = DEFAULT_SET
        self.loads    = {}

    def schedule(self, edge, estimates):
        for level in range(4):
            self.loads[edge + PENDING_LOAD + level] = (level, estimates[level])

    def process(self, word, front_config):
        if word is None:
            return None
        if word.first:
            if not all(self.fresh):
                raise AssertionError("estimate swap without four fresh levels")
            self.previous = self.current
            self.current  = list(self.pending)
            self.fresh    = [0, 0, 0, 0]
        if word.change:
            self.config = front_config
        if not word.valid:
            return None
        samples    = self.stimulus[word.index]
        thresholds = self.config.thresholds
        first      = slice_sample(samples, thresholds)
        position   = WINDOW * 4 * word.position + self.lane_position
        previous   = np.array(self.previous, dtype=np.int64)[first]
        difference = np.array(self.current, dtype=np.int64)[first] - previous
        beat       = 1024 * previous + difference * (position + 1)
        if self.config.enable:
            corrected = np.clip(samples - ((beat + 8192) >> 14), -2048, 2047)
        else:
            corrected = samples.copy()
        return Output(1, corrected, slice_sample(corrected, thresholds))

    def clock(self, edge):
        load = self.loads.pop(edge, None)
        if load is not None:
            level, value = load
            self.pending[level] = value
            self.fresh[level]   = 1


class Core:
    # Whole clk domain of tucana_mic with its eight tiles

    def __init__(self, stimulus, points):
        self.stimulus  = stimulus
        self.front     = FrontEnd()
        self.estimator = Estimator()
        self.back      = BackEnd(stimulus, points)
        self.rst_n     = 0
        self.sync1     = 0
        self.sync2     = 0
        self.depth     = [0, 0, 0]
        self.apb_reset_view = [0, 0]
        self.commit_request_sync = [0, 0]
        self.snapshot_request_sync = [0, 0]
        self.snapshot  = [0, 0, 0, 0]
        self.events    = []
        self.reset()

    def reset(self):
        self.pipe           = [None] * (OUTPUT_STAGE + 1)
        self.position       = 0
        self.shadow         = DEFAULT_SET
        self.next_set       = DEFAULT_SET
        self.front_config   = DEFAULT_SET
        self.config_change  = 0
        self.commit_track   = 0
        self.commit_pending = 0
        self.commit_ack     = 0
        self.ack_edge       = None
        self.snapshot_ack   = 0
        self.front.reset()
        self.estimator.reset()
        self.back.reset()

    def reset_output(self):
        return 0 if self.rst_n == 0 else self.sync2

    def set_rst_n(self, value):
        self.rst_n = value
        if value == 0:
            self.sync1 = 0
            self.sync2 = 0

    def output(self):
        return self.pipe[OUTPUT_STAGE]

    def edge(self, edge, eq_valid, apb):
        in_reset = self.depth[2] == 0
        sync1 = self.rst_n
        sync2 = self.sync1 if self.rst_n else 0
        depth = [self.sync2, self.depth[0], self.depth[1]]
        apb_reset_view = [apb.reset_output, self.apb_reset_view[0]]
        commit_sync    = [apb.commit_request, self.commit_request_sync[0]]
        snapshot_sync  = [apb.snapshot_request, self.snapshot_request_sync[0]]

        if in_reset:
            self.reset()
        else:
            if commit_sync[1] != self.commit_request_sync[1]:
                self.events.append(("commit_seen", edge))
            if snapshot_sync[1] != self.snapshot_request_sync[1]:
                self.events.append(("snapshot_seen", edge))
            self.run(edge, eq_valid, apb)

        self.sync1, self.sync2 = sync1, sync2
        self.depth = depth
        self.apb_reset_view = apb_reset_view
        self.commit_request_sync = commit_sync
        self.snapshot_request_sync = snapshot_sync

    def run(self, edge, eq_valid, apb):
        idle = self.apb_reset_view[1] == 0

        # Back end on the delayed-sample register
        result = self.back.process(self.pipe[DELAYED_STAGE], self.front_config)
        self.back.clock(edge)

        # Front end on the raw-sample register
        raw = self.pipe[RAW_STAGE]
        if raw is not None:
            if raw.valid:
                self.front.accumulate(self.stimulus[raw.index], self.front_config)
            if raw.position == WINDOW - 1:
                sums, counts = self.front.close()
                estimates = self.estimator.update(edge, sums, counts, self.front_config)
                self.back.schedule(edge, estimates)

        # Snapshot handshake
        if idle:
            self.snapshot_ack = 0
        elif self.snapshot_request_sync[1] != self.snapshot_ack and self.estimator.level3_loaded:
            self.snapshot = list(self.estimator.estimate)
            self.snapshot_ack ^= 1
            self.events.append(("snapshot", edge, tuple(self.snapshot)))
        self.estimator.clock(edge)

        # Commit handshake and apply at a window boundary
        boundary = self.position == 0
        apply    = 0
        if idle:
            self.commit_track   = 0
            self.commit_pending = 0
            self.commit_ack     = 0
            self.ack_edge       = None
        else:
            if self.ack_edge == edge:
                self.commit_ack ^= 1
                self.ack_edge = None
            apply = self.commit_pending and boundary
            if self.commit_request_sync[1] != self.commit_track:
                self.next_set       = apb.staging_set
                self.commit_track   = self.commit_request_sync[1]
                self.commit_pending = 1
            if apply:
                self.commit_pending = 0
                self.ack_edge       = edge + ACK_DELAY
                self.events.append(("apply", edge, self.next_set))

        # Set registers
        if self.config_change:
            self.front_config = self.shadow
        if apply:
            self.shadow = self.next_set
        self.config_change = apply

        # Ingress and pipeline shift
        word = Word(eq_valid, edge % STIMULUS_WORDS, self.position, int(self.position == 0), apply)
        self.position = (self.position + 1) % WINDOW
        self.pipe = [word] + self.pipe[:DELAYED_STAGE] + [result] + self.pipe[DELAYED_STAGE + 1:OUTPUT_STAGE]


# ----------------------------------------------------------------------------
# APB domain (pclk)
# ----------------------------------------------------------------------------

ApbView = namedtuple("ApbView", "reset_output commit_request snapshot_request staging_set")

IDLE, WAIT_COMMIT, WAIT_SNAPSHOT, DONE = range(4)


class ApbBlock:
    # Registers, decode and the APB ends of both handshakes

    def __init__(self):
        self.presetn   = 0
        self.sync1     = 0
        self.sync2     = 0
        self.core_reset_view = [0, 0]
        self.commit_ack_sync = [0, 0]
        self.snapshot_ack_sync = [0, 0]
        self.reset()

    def reset(self):
        self.staging   = list(STAGING_RESET)
        self.hold      = HOLD_RESET
        self.estimate  = [0, 0, 0, 0]
        self.pready    = 0
        self.pslverr   = 0
        self.prdata    = 0
        self.state     = IDLE
        self.commit_request = 0
        self.snapshot_request = 0

    def reset_output(self):
        return 0 if self.presetn == 0 else self.sync2

    def set_presetn(self, value):
        self.presetn = value
        if value == 0:
            self.sync1 = 0
            self.sync2 = 0

    def view(self):
        return ApbView(self.reset_output(), self.commit_request, self.snapshot_request,
                       set_from_registers(self.staging, self.hold))

    def read(self, offset):
        if offset in STAGING_OFFSETS:
            return self.staging[STAGING_OFFSETS.index(offset)], 0
        if offset in (COMMIT, SNAPSHOT):
            return 0, 0
        if offset == STATUS:
            return int(self.core_reset_view[1] == 0), 0
        if offset == HOLD:
            return self.hold, 0
        if ESTIMATE0 <= offset <= ESTIMATE0 + 12:
            return self.estimate[(offset - ESTIMATE0) // 4] & 0xFFFF, 0
        return 0, 1

    def decode(self, pwrite, offset, pwdata):
        core_down = self.core_reset_view[1] == 0
        if pwrite and offset in (COMMIT, SNAPSHOT):
            if core_down:
                self.pready, self.pslverr, self.state = 1, 1, DONE
            elif offset == COMMIT:
                self.commit_request ^= 1
                self.state = WAIT_COMMIT
            else:
                self.snapshot_request ^= 1
                self.state = WAIT_SNAPSHOT
            return
        if pwrite:
            if offset in STAGING_OFFSETS:
                index = STAGING_OFFSETS.index(offset)
                mask  = 1 if offset == ENABLE else 0xFFF
                self.staging[index] = pwdata & mask
                error = 0
            elif offset == HOLD:
                self.hold = pwdata & 1
                error = 0
            else:
                error = 1
            self.pready, self.pslverr, self.prdata = 1, error, 0
        else:
            data, error = self.read(offset)
            self.pready, self.pslverr, self.prdata = 1, error, data
        self.state = DONE

    def edge(self, bus, core):
        psel, penable, pwrite, paddr, pwdata = bus
        running = self.reset_output()
        sync1 = self.presetn
        sync2 = self.sync1 if self.presetn else 0
        core_reset_view = [core.reset_output, self.core_reset_view[0]]
        commit_sync     = [core.commit_ack, self.commit_ack_sync[0]]
        snapshot_sync   = [core.snapshot_ack, self.snapshot_ack_sync[0]]

        if not running:
            self.reset()
        else:
            core_down = self.core_reset_view[1] == 0
            if self.state == IDLE:
                if psel:
                    self.decode(pwrite, paddr & 0xFFC, pwdata)
            elif self.state in (WAIT_COMMIT, WAIT_SNAPSHOT):
                # A core reset seen at the edge of a matching acknowledge wins
                if core_down:
                    self.pready, self.pslverr, self.prdata = 1, 1, 0
                    self.state = DONE
                elif self.state == WAIT_COMMIT and self.commit_ack_sync[1] == self.commit_request:
                    self.pready, self.pslverr, self.prdata = 1, 0, 0
                    self.state = DONE
                elif self.state == WAIT_SNAPSHOT and self.snapshot_ack_sync[1] == self.snapshot_request:
                    self.pready, self.pslverr, self.prdata = 1, 0, 0
                    self.estimate = list(core.snapshot)
                    self.state = DONE
            elif self.state == DONE:
                if psel and penable and self.pready:
                    self.pready, self.pslverr, self.prdata = 0, 0, 0
                    self.state = IDLE
            if core_down:
                self.commit_request = 0
                self.snapshot_request = 0

        self.sync1, self.sync2 = sync1, sync2
        self.core_reset_view = core_reset_view
        self.commit_ack_sync = commit_sync
        self.snapshot_ack_sync = snapshot_sync


CoreView = namedtuple("CoreView", "reset_output commit_ack snapshot_ack snapshot")


# ----------------------------------------------------------------------------
# Bench side: APB transfers and the two-clock time loop
# ----------------------------------------------------------------------------

class Transfer:

    def __init__(self, write, offset, data, not_before, gap):
        self.write      = write
        self.offset     = offset
        self.data       = data
        self.not_before = not_before
        self.gap        = gap
        self.start      = None
        self.end        = None
        self.lost       = False
        self.error      = None
        self.rdata      = None

    @property
    def done(self):
        return self.end is not None or self.lost

    def line(self):
        kind = "write" if self.write else "read"
        data = "%08x" % self.data if self.write else "0"
        if self.lost:
            return "%d %s %03x %s lost 0" % (self.start, kind, self.offset, data)
        text = "%d %s %03x %s %d %d" % (self.start, kind, self.offset, data,
                                        self.end - self.start - 1, self.error)
        if not self.write:
            text += " %08x" % self.rdata
        return text


class TucanaMic:
    # Whole top with the bench's drive schedule

    def __init__(self, stimulus, points=8):
        self.core = Core(stimulus, points)
        self.apb  = ApbBlock()
        self.clk_next  = 0
        self.pclk_next = 0
        self.clk_drive_done  = -1
        self.pclk_drive_done = -1
        self.time = 0
        self.rst_n_changes = {0: 0}
        self.presetn_changes = {0: 0}
        self.rst_n   = 0
        self.presetn = 0
        self.valid   = lambda edge: 1
        self.eq_valid = 0
        self.queue    = []
        self.active   = None
        self.last_end = -1
        self.bus      = (0, 0, 0, 0, 0)
        self.transfers = []
        self.apb_lines = []
        self.core_lines = []

    # Schedule
    def set_rst_n(self, edge, value):
        if edge <= self.clk_drive_done:
            raise ValueError("rst_n change at clk edge %d is in the past" % edge)
        drive = CLK_PERIOD * edge
        if (drive - PCLK_FIRST) % PCLK_PERIOD == 0:
            raise ValueError("rst_n change at clk edge %d meets a pclk edge" % edge)
        self.rst_n_changes[edge] = value

    def set_presetn(self, edge, value):
        if edge <= self.pclk_drive_done:
            raise ValueError("presetn change at pclk edge %d is in the past" % edge)
        drive = PCLK_DRIVE + PCLK_PERIOD * edge
        if (drive - CLK_FIRST) % CLK_PERIOD == 0:
            raise ValueError("presetn change at pclk edge %d meets a clk edge" % edge)
        self.presetn_changes[edge] = value

    def transfer(self, write, offset, data=0, not_before=0, gap=0):
        item = Transfer(write, offset, data, not_before, gap)
        self.queue.append(item)
        return item

    def write(self, offset, data, not_before=0, gap=0):
        return self.transfer(1, offset, data, not_before, gap)

    def read(self, offset, not_before=0, gap=0):
        return self.transfer(0, offset, 0, not_before, gap)

    # Drive instants
    def drive_clk(self, edge):
        if edge in self.rst_n_changes:
            self.rst_n = self.rst_n_changes[edge]
            self.core.set_rst_n(self.rst_n)
        self.eq_valid = self.valid(edge)
        self.clk_drive_done = edge

    def drive_pclk(self, edge):
        if edge in self.presetn_changes:
            self.presetn = self.presetn_changes[edge]
            self.apb.set_presetn(self.presetn)
            self.apb_lines.append((edge, 0, "%d presetn %d" % (edge, self.presetn)))
            if self.presetn == 0 and self.active is not None:
                self.active.lost = True
                self.active = None
        if self.active is None and self.queue:
            head = self.queue[0]
            if edge >= head.not_before and edge >= self.last_end + 1 + head.gap:
                self.queue.pop(0)
                head.start  = edge
                self.active = head
                self.transfers.append(head)
        if self.active is None:
            self.bus = (0, 0, 0, 0, 0)
        else:
            item = self.active
            self.bus = (1, int(edge > item.start), item.write, item.offset, item.data)
        self.pclk_drive_done = edge

    # Edges
    def edge_clk(self, edge, apb_view):
        output = self.core.output()
        if output is None:
            crc = IDLE_CRC
        else:
            crc = output_crc(output.valid, output.data, output.decisions)
        self.core_lines.append((self.eq_valid, self.rst_n, crc))
        self.core.edge(edge, self.eq_valid, apb_view)

    def edge_pclk(self, edge, core_view):
        psel, penable = self.bus[0], self.bus[1]
        item = self.active
        if item is not None and psel and penable and self.apb.pready:
            item.end   = edge
            item.error = self.apb.pslverr
            item.rdata = self.apb.prdata
            self.active   = None
            self.last_end = edge
        self.apb.edge(self.bus, core_view)

    def core_view(self):
        core = self.core
        return CoreView(core.reset_output(), core.commit_ack, core.snapshot_ack, list(core.snapshot))

    def step(self):
        times = {
            "clk_drive":  CLK_PERIOD * self.clk_next if self.clk_drive_done < self.clk_next else None,
            "clk_edge":   CLK_FIRST + CLK_PERIOD * self.clk_next,
            "pclk_drive": PCLK_DRIVE + PCLK_PERIOD * self.pclk_next
                          if self.pclk_drive_done < self.pclk_next else None,
            "pclk_edge":  PCLK_FIRST + PCLK_PERIOD * self.pclk_next,
        }
        now = min(t for t in times.values() if t is not None)
        self.time = now
        if times["clk_drive"] == now:
            self.drive_clk(self.clk_next)
        if times["pclk_drive"] == now:
            self.drive_pclk(self.pclk_next)
        clk_edge  = times["clk_edge"] == now and self.clk_drive_done == self.clk_next
        pclk_edge = times["pclk_edge"] == now and self.pclk_drive_done == self.pclk_next
        # Both domains sample the other's values from before a shared edge
        apb_view  = self.apb.view()
        core_view = self.core_view()
        if clk_edge:
            self.edge_clk(self.clk_next, apb_view)
            self.clk_next += 1
        if pclk_edge:
            self.edge_pclk(self.pclk_next, core_view)
            self.pclk_next += 1

    def run_until(self, condition):
        while not condition():
            self.step()

    def run_clk(self, edges):
        self.run_until(lambda: self.clk_next >= edges)

    # Timing helpers
    @staticmethod
    def clk_edge_time(edge):
        return CLK_FIRST + CLK_PERIOD * edge

    @staticmethod
    def pclk_edge_time(edge):
        return PCLK_FIRST + PCLK_PERIOD * edge

    @staticmethod
    def first_clk_drive_after(time):
        return time // CLK_PERIOD + 1

    @staticmethod
    def first_pclk_drive_after(time):
        return max(0, (time - PCLK_DRIVE) // PCLK_PERIOD + 1)

    # Vector text
    def core_text(self):
        lines = []
        rst_values = [line[1] for line in self.core_lines]
        masked_until = -1
        for edge, (valid, rst_n, crc) in enumerate(self.core_lines):
            previous = rst_values[edge - 1] if edge else 1
            if rst_n == 0 and previous == 1:
                masked_until = edge + 5
            check = 0 if edge <= masked_until else 1
            lines.append("%d %d %d %08x" % (valid, rst_n, check, crc))
        return lines

    def apb_text(self):
        entries = list(self.apb_lines)
        for item in self.transfers:
            if item.done:
                entries.append((item.start, 1, item.line()))
        entries.sort(key=lambda entry: (entry[0], entry[1]))
        return [entry[2] for entry in entries]


def read_stimulus(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            value = int(line, 16)
            words.append([signed(value >> (12 * lane), 12) for lane in range(LANES)])
    return np.array(words, dtype=np.int64)
