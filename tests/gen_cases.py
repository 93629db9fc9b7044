#!/usr/bin/env python3
"""Writes the testbench case files in tests/cases/ from the reference model."""

import argparse
import bisect
import os
import random
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

import numpy as np  # noqa: E402

from model import fdi_deint, fdi_demux, fdi_memory  # noqa: E402
from model import fdi_regs as regs  # noqa: E402
from model import fdi_tables as tables  # noqa: E402

KIND_CELL = 0
KIND_WRITE = 1
KIND_READ = 3
KIND_IDLE = 4
KIND_DRAIN = 5
KIND_WRITE_ERROR = 6
KIND_SUSTAINED = 7

# Cycles of clk_cell that one ring access is assumed to take
RING_ACCESS_CYCLES = 120

# A shadow write must come this many cycles after the commit point it depends on,
# and a refused one this many cycles before it, in the schedule model's timing.
# In a sustained case a ring access must also end this many cycles before the
# next subframe's first cell is offered, since that cell waits for it.
COMMIT_MARGIN = 1500

K8, K16, K32 = tables.FFT_8K, tables.FFT_16K, tables.FFT_32K


class Case:
    """A sustained case runs its ring accesses beside the cell stream instead of
    pausing the source for them, and holds in_valid high from its first cell to
    its last."""

    def __init__(self, name, map_entries, seed, sustained=False):
        self.name = name
        self.map_entries = map_entries
        self.random = random.Random(seed)
        self.stim = []
        self.regs = regs.Registers(map_entries)
        self.input = fdi_deint.CellInput()
        self.maps = []
        self.sticky = 0
        self.symbols_sent = 0
        self.gaps = []
        self.pause = 0
        self.ring_events = []
        self.drains = []
        self.mode_locked = False
        self.drained = None
        self.drain_points = []
        self.sustained = sustained
        self.cells_sent = 0
        self.stall_bound = None
        self.ring_accesses = []
        self.window = None
        if sustained:
            self.stim.append((KIND_SUSTAINED, 0, 0))

    # register ring
    def write(self, address, data):
        ok = self._ring_write(address, data)
        if not ok:
            raise ValueError(f"{self.name}: write {address:#06x} would be refused")
        self.stim.append((KIND_WRITE, address, data))

    def write_refused(self, address, data):
        if self._ring_write(address, data):
            raise ValueError(f"{self.name}: write {address:#06x} would be accepted")
        self.stim.append((KIND_WRITE_ERROR, address, data))

    def _ring_write(self, address, data):
        shadow_or_commit = self.regs.is_shadow(address) or (
            address == regs.COMMAND and data & regs.COMMAND_COMMIT)
        ok = self.regs.write(address, data)
        if shadow_or_commit and self.maps:
            self.ring_events.append((len(self.gaps), ok, len(self.maps) - 1,
                                     self.pause, self.drained, len(self.ring_accesses)))
        self._ring_access()
        if not ok:
            return False
        if address == regs.MODE:
            if self.mode_locked:
                raise ValueError(f"{self.name}: MODE changes after the first cell")
        elif address == regs.STATUS:
            self._fold_status()
            self.sticky &= ~(data & regs.STICKY_MASK)
        elif address == regs.COMMAND:
            if data & regs.COMMAND_CLEAR_STATUS:
                self._fold_status()
                self.sticky = 0
            if data & regs.COMMAND_COMMIT:
                self.maps.append(self.regs.map_snapshot())
                self.input.commit(self.regs.profile_snapshot(), len(self.maps) - 1)
        return True

    def read(self, address, expected=None):
        if expected is None:
            expected = self.register_value(address)
        self._ring_access()
        self.stim.append((KIND_READ, address, expected))

    def _ring_access(self):
        if self.sustained:
            self.ring_accesses.append((len(self.gaps), self.pause, self.drained is not None))
        else:
            self.pause += RING_ACCESS_CYCLES

    def register_value(self, address):
        if address == regs.ID:
            return regs.ID_CODE + self.map_entries
        if address == regs.MODE:
            return self.regs.mode
        if address == regs.COMMAND:
            return 0
        if address == regs.STATUS:
            return self.status_value()
        return self.regs.read_shadow(address)

    def _fold_status(self):
        self.sticky |= self.input.status
        self.input.status = 0

    def status_value(self, extra=0):
        self._fold_status()
        value = self.sticky | extra
        if self.regs.commit_pending:
            value |= regs.COMMIT_PENDING
        if self.input.profile is not None:
            value |= regs.PROFILE_ACTIVE
        return value

    def commit_point_passed(self):
        """The case has left enough time for the demultiplexer to reach the first
        cell of the last committed subframe (checked later against the model)."""
        self.regs.commit_pending = False

    def program(self, profile=None, entries=None, commit=True):
        if profile is not None:
            values = {regs.PROFILE_SYMBOLS: profile.symbols, regs.PROFILE_CELLS: profile.cells,
                      regs.PROFILE_FIRST_CELLS: profile.first_cells,
                      regs.PROFILE_LAST_CELLS: profile.last_cells}
            for address, value in values.items():
                if not self.maps or self.regs.read_shadow(address) != value:
                    self.write(address, value)
        for number, fields in (entries or {}).items():
            addresses = (regs.map_start(number), regs.map_size(number),
                         regs.map_spacing(number), regs.map_control(number))
            for address, value in zip(addresses, fields):
                if self.regs.read_shadow(address) != value:
                    self.write(address, value)
        if commit:
            self.write(regs.COMMAND, regs.COMMAND_COMMIT)

    # cell stream
    def cell(self, data, symbol_start=False, subframe_start=False, fft=K8, idle=0):
        if self.sustained and (self.drain_points or (idle and self.cells_sent)):
            raise ValueError(f"{self.name}: the source must stay valid from the first cell "
                             f"to the last")
        self.mode_locked = True
        self.cells_sent += 1
        if idle > 255:
            self.idle(idle - 255)
            idle = 255
        before_written = self.input.written
        before_padded = self.input.padded
        self.input.cell(data, symbol_start, subframe_start, fft)
        padded = self.input.padded - before_padded
        appended = self.input.written - before_written - padded
        self.gaps.extend([0] * padded)
        if appended:
            self.gaps.append(self.pause + idle)
            self.pause = 0
        else:
            self.pause += idle + 2
        self.stim.append((KIND_CELL, idle, int(subframe_start), int(symbol_start), fft, data))
        self.drained = None

    def idle(self, cycles):
        if self.sustained:
            raise ValueError(f"{self.name}: a sustained case has no idle source cycles")
        self.pause += cycles
        self.stim.append((KIND_IDLE, cycles))

    def drain(self):
        complete = len(self.input.complete_symbols())
        self.drained = complete
        self.pause = 0
        self.drain_points.append(len(self.gaps))
        self.drains.append((len(self.stim), complete))
        self.stim.append((KIND_DRAIN, 0))

    def symbol(self, fft, sent, subframe_start=False, hooks=None, idles=None):
        number = self.symbols_sent & 0xFF
        self.symbols_sent += 1
        for j in range(sent):
            if hooks and j in hooks:
                hooks[j]()
            data = (number << 24) | ((j & 0x7FFF) << 9) | self.random.getrandbits(9)
            idle = idles.get(j, 0) if idles else 0
            self.cell(data, j == 0, subframe_start and j == 0, fft, idle)

    def subframe(self, fft, counts, sent=None, hooks=None, idles=None):
        """One subframe of symbols with these counts. hooks[(s, j)] runs before cell
        j of symbol s, idles[s] maps cell numbers of symbol s to idle cycles."""
        hooks = hooks or {}
        for s, count in enumerate(counts):
            symbol_hooks = {j: hook for (index, j), hook in hooks.items() if index == s}
            cells = sent[s] if sent else count
            self.symbol(fft, cells, s == 0, symbol_hooks, (idles or {}).get(s))

    # results
    def finish(self, final_status=True, conflict=None):
        self.drain()
        symbols = self.input.symbols
        if not all(symbol.complete for symbol in symbols):
            raise ValueError(f"{self.name}: the last symbol is incomplete")
        self._build_outputs()
        self._check_timing()
        if self.sustained:
            self._check_sustained()
        if final_status:
            if conflict is None:
                conflict = self.demux_status & regs.MAP_CONFLICT
            conflict = regs.MAP_CONFLICT if conflict else 0
            self.regs.commit_pending = self.input.pending is not None
            self.read(regs.STATUS, self.status_value(conflict))

    def _build_outputs(self):
        symbols = self.input.complete_symbols()
        per_subframe = {}
        self.symbol_end = []
        for symbol, cells in fdi_deint.output_order(symbols):
            per_subframe.setdefault(symbol.subframe, []).append(cells)
            done = sum(len(part) for part in per_subframe[symbol.subframe])
            self.symbol_end.append((symbol.subframe, done))
        subframes = []
        for number in sorted(per_subframe):
            cells = np.concatenate(per_subframe[number])
            subframes.append((self.input.subframe_maps[number], cells))
        self.streams, positions, self.demux_status = fdi_demux.pipe_streams(
            subframes, self.maps, self.regs.mode)
        self.total_in = sum(symbol.count for symbol in symbols)
        if self.sustained:
            self._output_window(positions)
        for stim_index, complete in self.drains:
            total = 0
            if complete:
                subframe, end = self.symbol_end[complete - 1]
                for pipe in range(fdi_demux.PIPES):
                    total += sum(1 for sf, c in positions[pipe]
                                 if sf < subframe or (sf == subframe and c < end))
            self.stim[stim_index] = (KIND_DRAIN, total)
        self.symbols = symbols

    def _check_timing(self):
        self.schedule = fdi_memory.Schedule(self.symbols, gaps=self.gaps,
                                            drains=self.drain_points).run()
        accept = self.schedule.accept_cycles
        switch_reads = {}
        switch_symbols = {}
        for symbol, stats in zip(self.symbols, self.schedule.stats):
            if symbol.map_switch:
                map_number = self.input.subframe_maps[symbol.subframe]
                switch_reads[map_number] = stats.first_read
                switch_symbols[map_number] = symbol.number
        stats = self.schedule.stats
        times = self._ring_times(accept) if self.sustained else None
        for cell_index, accepted, map_number, pause, drained, access in self.ring_events:
            if self.sustained:
                when = times[access][0]
                if when is None:
                    continue
            else:
                previous = accept[cell_index - 1] + 1 if cell_index else 0
                if drained is not None:
                    if switch_symbols.get(map_number, 1 << 30) < drained:
                        continue
                    previous = max(previous, max((stats[n].last_read for n in range(drained)),
                                                 default=0))
                when = previous + pause
            clear = switch_reads.get(map_number)
            if accepted and clear is not None and when < clear + COMMIT_MARGIN:
                raise ValueError(f"{self.name}: shadow write at cycle {when} too close to "
                                 f"the commit point at {clear}")
            if not accepted and clear is not None and when + COMMIT_MARGIN > clear:
                raise ValueError(f"{self.name}: refused write at cycle {when} too close to "
                                 f"the commit point at {clear}")

    def _ring_times(self, accept):
        """Start and end cycle of each ring access of a sustained case, queued behind
        the access before it. Accesses ahead of the first cell, which that cell waits
        for, and after a drain get None."""
        times = []
        free = 0
        for cell_index, pause, after_drain in self.ring_accesses:
            if cell_index == 0 or after_drain:
                times.append((None, None))
                continue
            start = max(accept[cell_index - 1] + 1 + pause, free)
            free = start + RING_ACCESS_CYCLES
            times.append((start, free))
        return times

    def _check_sustained(self):
        stats = self.schedule.stats
        stalled = [symbol.number for symbol, row in zip(self.symbols, stats) if row.stall]
        if stalled:
            raise ValueError(f"{self.name}: the model stalls the input before symbols {stalled}")

        # Output window from the first read to the last before the last symbol
        self.model_window = stats[-2].last_read - stats[0].first_read
        self.stim[0] = (KIND_SUSTAINED, self.model_window, self.window[0])

        # The ring accesses ahead of each subframe's first cell must end before it is offered
        accept = self.schedule.accept_cycles
        times = self._ring_times(accept)
        self.recommits = []
        first = 0
        previous = 0
        commit_point = None
        for symbol, row in zip(self.symbols, stats):
            if symbol.index == 0 and first > 0:
                group = [(start, end) for (cell_index, _, _), (start, end)
                         in zip(self.ring_accesses, times)
                         if start is not None and previous < cell_index <= first]
                if group:
                    offered = max(accept[first - 1] + 1 + self.gaps[first],
                                  accept[first - 1] + 2)
                    begin = min(start for start, _ in group)
                    finish = max(end for _, end in group)
                    self.recommits.append((symbol.number, commit_point, begin, finish, offered))
                    if finish + COMMIT_MARGIN > offered:
                        raise ValueError(f"{self.name}: ring access ends at cycle {finish}, "
                                         f"too close to symbol {symbol.number} offered at "
                                         f"{offered}")
                previous = first
            if symbol.index == 0:
                commit_point = row.first_read
            first += symbol.count

    def _output_window(self, positions):
        """Departing cells (cells that some pipe takes) before the last symbol in read
        order, for the output figure. The bench tells cells apart by their data."""
        data = {}
        for pipe, stream in zip(positions, self.streams):
            for position, word in zip(pipe, stream):
                data[position] = word & 0xFFFF_FFFF
        if len(set(data.values())) != len(data):
            raise ValueError(f"{self.name}: two departing cells carry the same data")
        if len(data) != self.total_in:
            raise ValueError(f"{self.name}: every cell must go to a pipe, so that the model's "
                             f"read cycles give the output window")
        last_subframe = self.symbol_end[-1][0]
        last_start = 0
        if len(self.symbol_end) > 1 and self.symbol_end[-2][0] == last_subframe:
            last_start = self.symbol_end[-2][1]
        closing = sum(1 for subframe, c in data
                      if subframe < last_subframe or (subframe == last_subframe
                                                      and c < last_start))
        if closing < 2:
            raise ValueError(f"{self.name}: no output window before the last symbol")
        self.window = (closing, len(data))

    def write_files(self, folder, header):
        with open(os.path.join(folder, f"{self.name}_stim.hex"), "w") as stim:
            stim.write(f"// {self.name}: {header}\n")
            stim.write(f"{len(self.stim):x}\n")
            for entry in self.stim:
                stim.write(f"{encode(entry):016x}\n")
        for pipe in range(fdi_demux.PIPES):
            with open(os.path.join(folder, f"{self.name}_pipe{pipe}.hex"), "w") as out:
                out.write(f"// {self.name} pipe {pipe}: {header}\n")
                out.write(f"{len(self.streams[pipe]):x}\n")
                for word in self.streams[pipe]:
                    out.write(f"{word:09x}\n")

        if self.stall_bound is not None:
            with open(os.path.join(folder, f"{self.name}_bound.hex"), "w") as bound:
                bound.write(f"// {self.name} input stall bound in clk_cell cycles: {header}\n")
                bound.write(f"1\n{self.stall_bound:x}\n")

    def total_out(self):
        return sum(len(stream) for stream in self.streams)


def encode(entry):
    kind = entry[0]
    if kind == KIND_CELL:
        _, idle, subframe_start, symbol_start, fft, data = entry
        return (idle << 52) | (subframe_start << 41) | (symbol_start << 40) | (fft << 32) | data
    if kind in (KIND_WRITE, KIND_READ, KIND_WRITE_ERROR):
        _, address, data = entry
        return (kind << 60) | (address << 32) | (data & 0xFFFF_FFFF)
    if kind == KIND_SUSTAINED:
        _, model_window, closing = entry
        return (kind << 60) | (model_window << 32) | closing
    return (kind << 60) | (entry[1] & 0xFFFF_FFFF)


def profile_of(counts):
    symbols = len(counts)
    middle = counts[1:-1]
    cells = middle[0] if middle else counts[-1]
    if any(count != cells for count in middle):
        raise ValueError(f"counts {counts} do not fit one profile")
    return regs.Profile(symbols, cells, counts[0], counts[-1])


def entry(start, size, spacing, pipe, count, layer=0, enable=True):
    return (start, size, spacing, regs.control_word(enable, layer, pipe, count))


def disabled():
    return (0, 0, 0, 0)


# cases
def workload_map():
    whole = 0xFF_FFFF
    return {
        0: entry(0, whole, whole, 0, 1),
        1: entry(100, 300, 1000, 1, 60),
        2: entry(150, 500, 1000, 2, 60, layer=1),
        3: entry(5000, 7, 13, 3, 2000),
        4: entry(40_000, 4000, 0, 3, 5, layer=1),
        5: entry(70_000, 1000, 1500, 1, 8, layer=1),
    }


# The host writes the next subframe's profile while the cells flow. Each rewrite
# starts halfway between COMMIT_MARGIN after the commit point of the subframe in
# flight and the latest start at which its accesses still end COMMIT_MARGIN ahead
# of the next subframe. The places come from the schedule model of the layout
# alone, since in a sustained case the ring never holds up the cells, and finish()
# checks them again on the exact stream.
def recommit_places(layout):
    symbols = []
    for subframe, (fft, counts) in enumerate(layout):
        for index, count in enumerate(counts):
            symbols.append(fdi_deint.Symbol(len(symbols), subframe, index, fft, count,
                                            complete=True))
    result = fdi_memory.Schedule(symbols).run()
    accept = result.accept_cycles
    firsts = [number for number, symbol in enumerate(symbols) if symbol.index == 0]
    starts = np.cumsum([0] + [symbol.count for symbol in symbols])
    accesses = len(regs.PROFILE_MASKS) + 1
    places = []
    for subframe, (first, following) in enumerate(zip(firsts, firsts[1:])):
        earliest = result.stats[first].first_read + COMMIT_MARGIN
        latest = (result.stats[following].first_accept - COMMIT_MARGIN
                  - accesses * RING_ACCESS_CYCLES)
        if earliest > latest:
            raise ValueError(f"subframe {subframe}: no room for the next profile between "
                             f"cycles {earliest} and {latest}")
        cell = bisect.bisect_left(accept, (earliest + latest) // 2 - 1) + 1
        symbol = int(np.searchsorted(starts, cell, side="right")) - 1
        places.append((symbol - first, cell - int(starts[symbol])))
    return places


def sustained_subframes(case, layout, sent=None):
    places = recommit_places(layout)
    for number, (fft, counts) in enumerate(layout):
        hooks = {}
        if number + 1 < len(layout):
            following = layout[number + 1][1]

            def recommit(following=following):
                case.commit_point_passed()
                case.program(profile_of(following))
            hooks[places[number]] = recommit
        case.subframe(fft, counts, (sent or {}).get(number), hooks)


# A lone symbol's subframe is read, and its commit point reached, only once the symbol
# is complete, so nothing can be committed behind it without pausing the source. The
# lone 32K symbol therefore closes the workload, and early_close_32k_8k takes the
# boundary after it.
def case_workload(map_entries):
    case = Case("workload", map_entries, 11, sustained=True)
    case.program(profile_of([5000, 6000, 6000, 6000, 5500]), workload_map())
    layout = [
        (K8, [5000, 6000, 6000, 6000, 5500]),
        (K16, [12000, 13000, 11000]),
        (K16, [13000, 12000]),
        (K16, [12000, 12000]),
        (K32, [27000, 25000]),
        (K8, [6000, 6500, 6500, 6500]),
        (K8, [5000, 5000]),
        (K32, [24000]),
    ]
    sustained_subframes(case, layout, sent={0: [5000, 6000, 6000, 6010, 5500]})
    case.finish()
    return case


def case_pair_unequal(map_entries):
    case = Case("pair_unequal", map_entries, 12)
    case.program(profile_of([6000, 5000, 5000, 6500]), {
        0: entry(0, 0xFF_FFFF, 0, 0, 1),
        1: entry(4000, 3000, 5000, 1, 3),
        2: entry(0, 1, 1, 2, 16000, layer=1),
    })

    def next_small():
        case.commit_point_passed()
        case.program(profile_of([1500, 2500]))
    case.subframe(K8, [6000, 5000, 5000, 6500], sent=[6000, 4900, 5100, 6500],
                  hooks={(3, 3000): next_small})

    case.subframe(K8, [1500, 2500])

    case.drain()
    case.commit_point_passed()
    case.program(profile_of([4, 3]))
    case.subframe(K8, [4, 3])

    case.drain()
    case.commit_point_passed()
    case.program(profile_of([3, 4]))
    case.subframe(K8, [3, 4])

    case.drain()
    case.commit_point_passed()
    case.program(profile_of([6200, 4400]))
    case.subframe(K8, [6200, 4400])
    case.finish()
    return case


def case_gaps(map_entries):
    case = Case("gaps", map_entries, 13)
    case.write(regs.MODE, 0b1101)
    case.program(profile_of([17300, 17300]), {
        0: entry(0, 0xFF_FFFF, 0, 0, 1),
        1: entry(0, 100, 200, 1, 100),
        2: entry(10, 20, 50, 2, 300, layer=1),
        3: entry(1000, 500, 600, 3, 10),
        4: entry(1200, 100, 0, 3, 1, layer=1),
    })
    rng = random.Random(5)
    odd_idles = {j: rng.choice((1, 3, 17, 60, 255)) for j in rng.sample(range(1, 17300), 300)}
    odd_idles[500] = 100
    hooks = {(1, 9000): lambda: case.idle(5000), (1, 12000): lambda: case.idle(20000)}

    def next_profile():
        case.commit_point_passed()
        case.program(profile_of([6000, 6000]))
    hooks[(1, 15000)] = next_profile
    case.subframe(K32, [17300, 17300], hooks=hooks, idles={1: odd_idles})

    small_idles = {j: rng.choice((2, 9, 100)) for j in rng.sample(range(1, 6000), 200)}
    small_idles[500] = 100
    case.subframe(K8, [6000, 6000], hooks={(1, 3000): lambda: case.idle(3000)},
                  idles={1: small_idles})
    case.finish()
    return case


def map_a():
    return {
        0: entry(0, 100, 1000, 0, 12),
        1: entry(500, 200, 400, 1, 10),
        2: entry(2000, 300, 600, 2, 5, layer=1),
        3: entry(0, 50, 100, 3, 30, enable=False),
        4: entry(7000, 10, 37, 3, 100, layer=1),
        5: entry(150, 40, 1200, 2, 9),
        6: entry(6100, 3, 11, 1, 400, layer=1),
        7: entry(11900, 100, 0, 0, 1, layer=1),
        8: entry(60, 20, 500, 3, 20),
        9: entry(9000, 700, 1000, 1, 3),
        10: entry(3000, 1, 2, 0, 200, layer=1),
        11: entry(4500, 250, 250, 2, 4, layer=1),
        12: entry(5999, 2, 0, 3, 1),
        13: entry(8000, 64, 128, 2, 16, layer=1),
        14: entry(10, 5, 3, 1, 8),
        15: entry(6500, 30, 200, 3, 25),
    }


# Entries move to other pipes and layers, and some are switched off or on
def map_b():
    changed = map_a()
    changed[1] = entry(500, 200, 400, 2, 10)
    changed[2] = entry(2000, 300, 600, 1, 5, layer=1)
    changed[3] = entry(0, 50, 100, 3, 30)
    changed[4] = entry(7000, 10, 37, 3, 100, layer=1, enable=False)
    changed[6] = entry(6100, 3, 11, 1, 400)
    changed[7] = entry(11900, 100, 0, 0, 1, layer=1, enable=False)
    changed[9] = entry(9000, 700, 1000, 3, 3, layer=1)
    changed[11] = entry(4000, 250, 250, 2, 4, layer=1)
    changed[13] = entry(8000, 64, 128, 2, 16, layer=1, enable=False)
    changed[14] = entry(10, 5, 30, 1, 8)
    changed[15] = entry(6500, 30, 200, 0, 25, layer=1)
    return changed


def map_c():
    changed = map_b()
    changed[0] = entry(0, 100, 1000, 0, 12, enable=False)
    changed[4] = entry(0, 1, 1, 1, 1, layer=1)
    changed[3] = entry(0, 6000, 6000, 3, 2)
    changed[7] = entry(0, 8, 700, 0, 17)
    changed[9] = entry(9000, 700, 1000, 3, 3, layer=1, enable=False)
    changed[12] = entry(5999, 2, 0, 2, 1, layer=1)
    changed[13] = entry(8000, 64, 128, 1, 16)
    changed[15] = entry(6500, 30, 200, 2, 25)
    return changed


def case_map_switch(map_entries):
    case = Case("map_switch", map_entries, 14)
    case.program(profile_of([6000, 6000]), map_a())

    def commit_b():
        case.commit_point_passed()
        case.program(None, map_b())

    def refused():
        case.write_refused(regs.map_start(4), 7)
        case.write_refused(regs.map_control(0), 0)
        case.write_refused(regs.COMMAND, regs.COMMAND_COMMIT)

    def commit_c():
        case.commit_point_passed()
        case.program(None, map_c())

    case.subframe(K8, [6000, 6000], hooks={(1, 5990): commit_b})
    case.subframe(K8, [6000, 6000], hooks={(0, 4): refused, (1, 3000): commit_c})
    case.subframe(K8, [6000, 6000])
    case.finish()
    return case


def case_early_close_32k(map_entries):
    case = Case("early_close_32k", map_entries, 15)
    case.program(profile_of([27000]), {0: entry(0, 0xFF_FFFF, 0, 0, 1),
                                       1: entry(26000, 2000, 0, 1, 1)})
    case.subframe(K32, [27000])
    case.subframe(K32, [27000])
    case.finish()
    return case


# The lone 32K symbol and the 8K pair after it leave 6 cells free, so the odd 8K
# symbol still goes into free space while the lone symbol is being read
def case_early_close_32k_8k(map_entries):
    case = Case("early_close_32k_8k", map_entries, 19)
    case.program(profile_of([5000, 5000]), workload_map())

    def lone_profile():
        case.commit_point_passed()
        case.program(profile_of([24000]))
    case.subframe(K8, [5000, 5000], hooks={(1, 2500): lone_profile})
    case.subframe(K32, [24000])

    case.idle(2000)
    case.commit_point_passed()
    case.program(profile_of([4100, 4662]))
    case.subframe(K8, [4100, 4662])
    case.finish()
    lone, even, odd = (symbol.count for symbol in case.symbols[2:])
    if lone + even + odd > fdi_memory.CELLS:
        raise ValueError("early_close_32k_8k: the 8K pair does not fit beside the lone symbol")
    if any(stats.stall for stats in case.schedule.stats):
        raise ValueError("early_close_32k_8k: the model stalls the 8K pair")
    case.stall_bound = 0
    return case


def case_fall_32k_8k(map_entries):
    case = Case("fall_32k_8k", map_entries, 16)
    case.program(profile_of([27000, 27000]), {0: entry(0, 0xFF_FFFF, 0, 0, 1),
                                              1: entry(0, 3, 5000, 2, 100)})

    def next_profile():
        case.commit_point_passed()
        case.program(profile_of([6000, 6000, 6000, 6000]))
    case.subframe(K32, [27000, 27000], hooks={(1, 20000): next_profile})
    case.subframe(K8, [6000, 6000, 6000, 6000])
    case.finish()
    return case


def case_resets(map_entries):
    case = Case("resets", map_entries, 17)
    case.program(profile_of([4400, 4400, 4400, 4400]), {
        0: entry(0, 0xFF_FFFF, 0, 0, 1),
        1: entry(0, 64, 128, 1, 100),
        2: entry(32, 64, 128, 2, 100, layer=1),
        3: entry(4000, 800, 4400, 3, 4),
    })
    case.subframe(K8, [4400, 4400, 4400, 4400])
    case.finish()
    return case


def case_registers(map_entries):
    case = Case("registers", map_entries, 18)
    last = map_entries - 1

    # reset values
    for address in (regs.ID, regs.MODE, regs.COMMAND, regs.STATUS, regs.PROFILE_SYMBOLS,
                    regs.PROFILE_CELLS, regs.PROFILE_FIRST_CELLS, regs.PROFILE_LAST_CELLS,
                    regs.map_start(0), regs.map_control(0), regs.map_start(last),
                    regs.map_control(last)):
        case.read(address)

    # read-write and field masks
    case.write(regs.MODE, 0xFFFF_FFF5)
    case.read(regs.MODE)
    case.write(regs.MODE, 0xF)
    case.read(regs.MODE)
    for address in (regs.PROFILE_SYMBOLS, regs.PROFILE_CELLS, regs.PROFILE_FIRST_CELLS,
                    regs.PROFILE_LAST_CELLS):
        case.write(address, 0xFFFF_FFFF)
        case.read(address)
    for number in (0, 1, last):
        for address in (regs.map_start(number), regs.map_size(number),
                        regs.map_spacing(number), regs.map_control(number)):
            case.write(address, 0xFFFF_FFFF)
            case.read(address)
            case.write(address, 0xA5A5_A5A5 ^ address)
            case.read(address)
    case.write(regs.COMMAND, 0)
    case.read(regs.COMMAND)
    case.write(regs.STATUS, 0xFF)
    case.read(regs.STATUS)

    # refused without a pending commit
    case.write_refused(regs.ID, 0)
    case.write_refused(0x0004, 1)
    case.write_refused(0x0014, 1)
    case.write_refused(regs.map_start(map_entries), 1)
    case.read(regs.ID)

    # the map and profile in use, then a commit
    case.program(profile_of([4400, 4400]), {
        0: entry(0, 0xFF_FFFF, 0, 0, 1),
        1: entry(100, 10, 1000, 1, 4),
        last: entry(4000, 800, 0, 3, 1, layer=1),
    }, commit=False)
    for number in range(2, last):
        case.write(regs.map_control(number), 0)
    case.write(regs.COMMAND, regs.COMMAND_COMMIT)
    case.read(regs.STATUS)

    # refused while the commit is pending, and what still lands
    case.write_refused(regs.PROFILE_CELLS, 1234)
    case.write_refused(regs.PROFILE_SYMBOLS, 3)
    case.write_refused(regs.map_start(0), 99)
    case.write_refused(regs.map_control(last), 0)
    case.write_refused(regs.COMMAND, regs.COMMAND_COMMIT)
    case.read(regs.PROFILE_CELLS)
    case.read(regs.map_start(0))
    case.read(regs.map_control(last))
    case.write(regs.MODE, 0xF)
    case.write(regs.STATUS, 0)

    # cells before the first subframe start are dropped
    for j in range(3):
        case.cell(0x1234_5000 + j, symbol_start=j == 0, fft=K8)
    case.read(regs.STATUS)
    case.write(regs.STATUS, regs.NO_SUBFRAME)
    case.read(regs.STATUS)

    # one short and one long symbol
    case.subframe(K8, [4400, 4400], sent=[4390, 4410])
    case.drain()
    case.commit_point_passed()
    case.read(regs.STATUS)
    case.write(regs.STATUS, regs.SHORT_SYMBOL)
    case.read(regs.STATUS)
    case.write(regs.COMMAND, regs.COMMAND_CLEAR_STATUS)
    case.read(regs.STATUS)
    case.read(regs.PROFILE_FIRST_CELLS)
    case.read(regs.map_control(last))
    case.read(regs.ID)

    # a conflict on one pipe at a time, each seen in STATUS and cleared
    for pipe in range(fdi_demux.PIPES):
        case.program(profile_of([40, 40]), conflict_map(pipe, map_entries))
        case.subframe(K8, [40, 40])
        case.drain()
        case.commit_point_passed()
        if not conflict_of(case, 80):
            raise ValueError(f"registers: the map for pipe {pipe} has no conflict")
        case.read(regs.STATUS, case.status_value(regs.MAP_CONFLICT))
        case.write(regs.STATUS, regs.MAP_CONFLICT)
        case.read(regs.STATUS)

    # a count of 0 is taken as one cell, and a count of 1 is exact
    plain = {number: disabled() for number in range(1, map_entries)}
    plain[0] = entry(0, 0xFF_FFFF, 0, 0, 1)
    case.program(regs.Profile(3, 1, 0, 40), plain)
    case.subframe(K8, [1, 1, 40])
    case.drain()
    case.commit_point_passed()
    case.read(regs.STATUS)
    case.write(regs.STATUS, regs.PROFILE_ERROR)
    case.read(regs.STATUS)
    case.finish(conflict=False)
    return case


# Every entry covers cell 5 of one pipe, where entry 0, the lowest, gives layer 1 and last
def conflict_map(pipe, map_entries):
    entries = {0: entry(5, 1, 0, pipe, 1, layer=1)}
    for number in range(1, map_entries):
        start = 2 + number % 4
        entries[number] = entry(start, 8, 16 + number, pipe, 2, layer=number % 2)
    return entries


def conflict_of(case, cells):
    return fdi_demux.demux_subframe(case.maps[-1], cells, case.regs.mode)[1]


CASES = (case_workload, case_pair_unequal, case_gaps, case_map_switch,
         case_early_close_32k, case_early_close_32k_8k, case_fall_32k_8k, case_resets,
         case_registers)


def stall_rows(case):
    return fdi_memory.boundary_report(case.symbols, case.schedule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map-entries", type=int, default=16)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if not 16 <= args.map_entries <= 36:
        parser.error("MAP_ENTRIES must be 16 to 36")
    os.makedirs(args.out, exist_ok=True)
    header = f"generated by tests/gen_cases.py for MAP_ENTRIES = {args.map_entries}, do not edit"
    summary = []
    for build in CASES:
        name = build.__name__[len("case_"):]
        if args.only and name not in args.only:
            continue
        case = build(args.map_entries)
        case.write_files(args.out, header)
        summary.append(case)
        print(f"{case.name}: {len(case.stim)} stimulus entries, {case.total_in} cells in, "
              f"{case.total_out()} cells out, {case.schedule.cycles} model cycles")
    if not args.only:
        write_readme(args.out, summary, args.map_entries)


PURPOSE = {
    "workload": "source always valid, sinks always ready, ring accesses beside the cells, "
                "every boundary kind that fits, ends on a lone 32K symbol",
    "early_close_32k_8k": "lone 32K symbol followed by an 8K pair that leaves 6 cells free",
    "pair_unequal": "8K pairs with N_odd below and above N_even, short and long symbols, "
                    "counts below the standard's range",
    "gaps": "input gaps inside odd symbols (32K in place, 8K), pipe 1 disabled, map conflict",
    "map_switch": "maps A, B, C of all 16 entries on three subframes, commits near the "
                  "boundaries",
    "early_close_32k": "lone 32K symbol followed by a 32K symbol that does not fit",
    "fall_32k_8k": "complete 32K pair followed by an 8K subframe",
    "resets": "short 8K case for the reset runs",
    "registers": "every register kind, refused writes, W1C and CLEAR_STATUS, "
                 "a map conflict on each pipe in turn, counts of 0 and 1",
}


def early_close_bound(lone):
    return 2 * lone - fdi_memory.CELLS


def fall_bound(odd_32k, odd_8k):
    return 2 * max(0, odd_32k + odd_8k - fdi_memory.CELLS)


def readme_text(cases, map_entries):
    lines = [
        "Test cases, generated by tests/gen_cases.py from the reference model in model/",
        f"(MAP_ENTRIES = {map_entries}). Do not edit; run python3 tests/gen_cases.py.",
        "",
        "Every NAME_stim.hex and NAME_pipe<k>.hex holds a comment line, the entry count",
        "and the entries. The [31:0] field of a drain entry (kind 5) holds the number",
        "of pipe entries, over all four pipes, that must have left the block by then.",
        "Each case ends with a drain and a read of STATUS. NAME_bound.hex, where it",
        "exists, holds the count 1 and the case's input stall bound in clk_cell cycles.",
        "",
        "The workload is sustained: its first entry (kind 7) holds the model's output",
        "window in cycles in [59:32] and the number of departing cells before the last",
        "symbol in [31:0]. Its ring entries run beside the cell stream, each once the",
        "cells ahead of it in the file have been taken, and the first cell of a",
        "subframe waits until the ring entries ahead of it are done. A departing cell",
        "is one that at least one pipe takes, and every cell of the workload departs.",
        "",
        "Model cycles assume one cell in every two cycles. In every case but the",
        f"workload the source pauses {RING_ACCESS_CYCLES} cycles for each ring access, while the",
        "workload's accesses take no cycles from the cell stream. The",
        "subframes of pair_unequal with 1500/2500, 4/3 and 3/4 cells are below the",
        "standard's smallest count, so their read rate is below one cell a cycle and",
        "is not a throughput figure. In map_switch the refused writes (kind 6) come",
        "four cells into the second subframe while the output is still in the first",
        "one, more than 1,500 cycles before the commit point in the model.",
        "",
        "case                entries  cells in  pipe0   pipe1   pipe2   pipe3   model cycles  "
        "purpose",
    ]
    for case in cases:
        counts = " ".join(f"{len(stream):<7d}" for stream in case.streams)
        lines.append(f"{case.name:<19} {len(case.stim):<8d} {case.total_in:<9d} {counts} "
                     f"{case.schedule.cycles:<13d} {PURPOSE[case.name]}")
    by_name = {case.name: case for case in cases}
    lines.append("")
    lines.append("Input stall cycles in the schedule model (in_valid high, in_ready low, beyond")
    lines.append("the one-in-two pattern), charged to the symbol after each boundary:")
    for name in ("workload", "early_close_32k", "early_close_32k_8k", "fall_32k_8k"):
        if name not in by_name:
            continue
        lines.append("")
        lines.append(f"{name}:")
        lines.append("  symbol  fft  index  cells  region    stall  boundary")
        for number, fft, index, count, kind, stall, region in stall_rows(by_name[name]):
            lines.append(f"  {number:<7d} {fft:<4} {index:<6d} {count:<6d} {region:<9} "
                         f"{stall:<6d} {kind}")
    if "workload" in by_name:
        case = by_name["workload"]
        closing, departing = case.window
        lines += ["",
                  "workload ring accesses, in model cycles: the commit point that the writes",
                  "wait for (first read of the subframe in flight), the first access, the end",
                  f"of the last one ({RING_ACCESS_CYCLES} cycles each) and the next subframe's "
                  "first cell:",
                  "  symbol  commit point  first access  last ends  next offered"]
        for number, commit_point, begin, finish, offered in case.recommits:
            lines.append(f"  {number:<7d} {commit_point:<13d} {begin:<13d} {finish:<10d} "
                         f"{offered}")
        lines += ["",
                  f"workload output window: {closing} of the {departing} departing cells "
                  "come before",
                  f"the last symbol, and the model reads them over {case.model_window} "
                  "cycles, which gives",
                  f"{case.model_window} / ({closing} - 1) = "
                  f"{case.model_window / (closing - 1):.4f} cycles a cell."]
    if "early_close_32k" in by_name:
        case = by_name["early_close_32k"]
        lone = case.symbols[0].count
        stall = case.schedule.stats[1].stall
        lines += ["",
                  f"early_close_32k: the lone symbol has {lone} cells, the model stalls the next",
                  f"symbol for {stall} cycles, and the bound is 2 x {lone} - 32768 = "
                  f"{early_close_bound(lone)} cycles.",
                  "Derivation: the next symbol fills the 32768 - N_lone free cells in",
                  "2 (32768 - N_lone) cycles and then waits until the lone symbol's permuted",
                  "read ends, about N_lone cycles after it became readable, so the stall is",
                  "near 3 N_lone - 65536 plus bank waits, within 2 N_lone - 32768."]
    if "early_close_32k_8k" in by_name:
        case = by_name["early_close_32k_8k"]
        lone, even, odd = (symbol.count for symbol in case.symbols[2:])
        stall = sum(stats.stall for stats in case.schedule.stats[3:])
        lines += ["",
                  f"early_close_32k_8k: the lone symbol has {lone} cells and the 8K pair",
                  f"after it {even} and {odd}, {lone + even + odd} cells in all. The model "
                  f"stalls the pair",
                  f"for {stall} cycles, and the bound is {case.stall_bound} "
                  "(early_close_32k_8k_bound.hex).",
                  "Derivation: while the lone symbol is read in permuted order the frontier",
                  "stays at its base. The even symbol is written linearly behind it, and the",
                  "odd symbol needs its whole region free at its first cell, which holds",
                  "whenever N_lone + N_even + N_odd is at most 32768."]
    if "fall_32k_8k" in by_name:
        case = by_name["fall_32k_8k"]
        odd_32k = case.symbols[1].count
        odd_8k = case.symbols[3].count
        stall = sum(stats.stall for stats in case.schedule.stats[2:])
        lines += ["",
                  f"fall_32k_8k: the model stalls the 8K subframe for {stall} cycles in all, "
                  "and the",
                  f"bound is 2 x max(0, {odd_32k} + {odd_8k} - 32768) = "
                  f"{fall_bound(odd_32k, odd_8k)} cycles.",
                  "Derivation: the first 8K odd symbol needs its whole region free. The 32K",
                  "odd symbol is read linearly at no less than one cell every two cycles (a",
                  "read waits only for a write in its bank), so when the 8K odd symbol",
                  "starts, at least N_even8 of its cells are free again, and the wait is at",
                  "most 2 (N_odd32 + N_odd8 - 32768) cycles."]
    return "\n".join(lines) + "\n"


def write_readme(folder, cases, map_entries):
    with open(os.path.join(folder, "README"), "w") as readme:
        readme.write(readme_text(cases, map_entries))


if __name__ == "__main__":
    main()
