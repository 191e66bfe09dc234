# ==========================================================================
# cycles.py
# Cycle model of the engine's pixel rate
# ==========================================================================

import collections

# --------------------------------------------------------------------------
# Fixed timing of the RTL
# --------------------------------------------------------------------------

PERIOD_NS    = 7.407
WINDOW_BEATS = 128
SMALL_BEATS  = 64

# A pixel issued to the transform in cycle c is in its lane's work queue,
# ready to be taken, in cycle c + 19: request register, 15 transform
# stages, work port register, lane port register and the queue count.
ISSUE_TO_QUEUE = 19

# A pixel whose last tap is in the stepper in cycle c completes in cycle
# c + 11 and is in the output queue from cycle c + 12.
TAP_TO_OUTPUT = 11


class Options:
    """Design settings that govern the rate. The defaults are the RTL of
    release 1.2."""

    def __init__(self, **settings):
        self.work_depth = 16
        self.output_depth = 8
        self.skid_depth = 4

        # lane for a new tile: "first_free" (an empty lane, else the lowest
        # with room) or "least_work" (fewest taps still to step, known in
        # advance, so a bound on any estimate the dispatcher could make)
        self.lane_choice = "first_free"

        # pixel issue: "in_order" (a lane's tiles one after the other) or
        # "every_window" (pixels of every loaded tile of a lane, in turn)
        self.issue = "every_window"

        # window beats: "hold" (an idle stepper takes no item while a beat
        # waits behind the one written now), "drain" (an idle stepper takes
        # its item while one beat is left, which the cycle after the take
        # writes) or "burst" (no item is taken while any beat waits, so a
        # window streams in whole between two pixels)
        self.beats = "burst"

        # pixels the transform unit accepts a cycle: 0.5 in the RTL, with one
        # field unit for both fields, or 1 with a field unit for each field,
        # as in the RTL patch of run 38, where a lane granted in one cycle is
        # not granted in the next
        self.transform_rate = 0.5

        # pixel issue from a tile's acceptance on, before its window is
        # loaded; the stepper then takes an item only once the window of
        # its tile is in the lane
        self.early = False

        # lane whose pixel the transform takes next: "round_robin" among the
        # lanes with credit, or "most_credit" (fewest items in flight, round
        # robin among equals)
        self.issue_choice = "most_credit"

        # stepper after a drain: "restart" (the cycle that takes the item
        # issues no tap) or "bypass" (that cycle steps the first tap from the
        # queue head)
        self.restart = "bypass"

        # pixel merge: "every_other" (a lane granted in one cycle is not
        # granted in the next) or "back_to_back" (it is, while a second
        # pixel waits in its output queue)
        self.merge = "every_other"

        # window store: "quarters" of 64 words a bank, with a 64-beat window
        # for each tile whose command sets small, or "halves" with a
        # 128-beat window for every tile
        self.store = "quarters"

        # A synthetic tile has no origin, so it takes the small window when
        # none of its pixels has more than small_taps taps. This stands in
        # for the controller's rule at unity scale, where a tile of uniform
        # motion fits the small window at up to 4 taps and at some 5 and 6,
        # so 3 is on the safe side by a tap.
        self.small_taps = 3

        for name, value in settings.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    @property
    def slots(self):
        return 4 if self.store == "quarters" else 2

    def small(self, tile):
        if self.store == "halves":
            return False
        if tile.small is not None:
            return tile.small
        return max(tile.taps) <= self.small_taps

    def size(self, tile):
        """Window slots that a tile takes."""
        if self.store == "halves":
            return 1
        return 1 if self.small(tile) else 2

    def beats_of(self, tile):
        return SMALL_BEATS if self.small(tile) else WINDOW_BEATS


# --------------------------------------------------------------------------
# Tiles
# --------------------------------------------------------------------------

class Tile:
    """Tap count of every pixel of one tile, in raster order, and the
    command's window size where the tile comes from a command."""

    def __init__(self, taps, name="", small=None):
        self.taps = list(taps)
        self.name = name
        self.small = small
        assert all(1 <= count <= 16 for count in self.taps)

    @property
    def pixels(self):
        return len(self.taps)

    @property
    def mean(self):
        return sum(self.taps) / len(self.taps)


def uniform(taps, rows=8):
    return Tile([taps] * (16 * rows), "%d" % taps)


def sequence(pattern, count):
    """count tiles of 8 rows whose tap counts repeat pattern."""
    return [uniform(pattern[index % len(pattern)]) for index in range(count)]


def meets_rule(pattern):
    """Every eight consecutive tiles of the repeated pattern average 7 taps
    or fewer."""
    length = len(pattern)
    repeated = [pattern[index % length] for index in range(length + 8)]
    return all(sum(repeated[first:first + 8]) <= 56 for first in range(length))


# --------------------------------------------------------------------------
# Lane
# --------------------------------------------------------------------------

class Lane:

    def __init__(self, index):
        self.index = index

        # work queue, items are (taps, tile_last, slot)
        self.queue = collections.deque()
        self.arriving = collections.deque()
        self.work_credit = False

        # load port skid and grant registers
        self.beats = collections.deque()
        self.load_ready = False
        self.ready_before = False

        # stepper
        self.active = False
        self.count = 0
        self.item = None

        # clamp stage and release
        self.clamp_valid = False
        self.clamp_release = None
        self.release = None

        # output queue
        self.reserved = 0
        self.completing = collections.deque()
        self.finished = 0

        # taps issued to the lane and not yet stepped
        self.taps_pending = 0

        # take cycle and taps of each pixel in flight, and the cycles beyond
        # N from the take until the pixel is in the output queue and until
        # it is valid at the port
        self.taken = collections.deque()
        self.waiting = collections.deque()
        self.head = None
        self.latency = collections.Counter()
        self.port_latency = collections.Counter()

    @property
    def pixel_valid(self):
        return self.finished > 0


# --------------------------------------------------------------------------
# Engine
# --------------------------------------------------------------------------

class Engine:
    """Testbench ports, dispatcher, spine, transform, lanes and merge."""

    def __init__(self, tiles, options=None, trace=False):
        self.options = options or Options()
        self.tiles = tiles
        self.cycle = 0
        self.pixels = 0
        self.pixel_cycles = []
        slots = self.options.slots

        # testbench ports
        self.next_tile = 0
        self.cmd_valid = bool(tiles)
        self.jobs = collections.deque()
        self.win_valid = False
        self.beat = 0

        # dispatcher, command side
        self.cmd_ready = False
        self.chosen_lane = 0
        self.allocated = [[False] * slots for _ in range(4)]
        self.loaded = [[False] * slots for _ in range(4)]
        self.issuable = [[False] * slots for _ in range(4)]
        self.lane_window = [[False] * slots for _ in range(4)]
        self.records = [[None] * slots for _ in range(4)]
        self.position = [[0] * slots for _ in range(4)]
        self.order = [collections.deque() for _ in range(4)]
        self.last_slot = [slots - 1] * 4
        self.window_queue = collections.deque()
        self.queue_count = 0
        self.beat_count = 0
        self.win_ready = False

        # dispatcher, issue side
        self.credits = [self.options.work_depth] * 4
        self.grant_valid = False
        self.grant_lane = 3
        self.grant_slot = 0

        # spine, north entries are (lane, slot, last)
        self.north = collections.deque()
        self.spine_grant = [False] * 4
        self.port = [None] * 4

        # pixel merge
        self.merge_ready = [False] * 4
        self.merge_last = 3
        self.pix_valid = False

        self.lanes = [Lane(index) for index in range(4)]
        self.unissued_taps = [0] * 4

        self.accept_choices = []
        self.accepted_at = {}
        self.window_times = []
        self.trace = trace
        self.timeline = [] if trace else None
        self.last_transfers = [False] * 4

    # ----------------------------------------------------------------------
    # Window slots and lane choice
    # ----------------------------------------------------------------------

    def free_slot(self, lane, size, allocated):
        """Base slot for a window of size slots in a lane, or None."""
        row = allocated[lane]
        if size == 2 or self.options.slots == 2:
            step = size if self.options.slots == 4 else 1
            for base in range(0, self.options.slots, step):
                if not any(row[base:base + size]):
                    return base
            return None
        free = [slot for slot in range(4) if not row[slot]]
        for slot in free:
            if row[slot ^ 1]:
                return slot
        return free[0] if free else None

    def choose_lane(self, size, allocated):
        fits = [lane for lane in range(4) if self.free_slot(lane, size, allocated) is not None]
        if not fits:
            return None
        if self.options.lane_choice == "least_work":
            return min(fits, key=lambda lane: (self.unissued_taps[lane] + self.lanes[lane].taps_pending, lane))
        empty = [lane for lane in fits if not any(allocated[lane])]
        return empty[0] if empty else fits[0]

    # ----------------------------------------------------------------------
    # Pixel issue
    # ----------------------------------------------------------------------

    def issue_slots(self, lane):
        """Loaded tiles of a lane whose pixels may be issued now, first
        choice first."""
        if self.credits[lane] == 0:
            return []
        if self.options.transform_rate == 1 and self.grant_valid and self.grant_lane == lane:
            return []
        if self.options.issue == "in_order":
            order = self.order[lane]
            if order and self.loaded[lane][order[0]] and not self.issuing_last(lane, order[0]):
                return [order[0]]
            if len(order) > 1 and self.issuing_last(lane, order[0]) and self.loaded[lane][order[1]]:
                return [order[1]]
            return []
        slots = self.options.slots
        turn = [(self.last_slot[lane] + step) % slots for step in range(1, slots + 1)]
        ready = self.issuable if self.options.early else self.loaded
        return [slot for slot in turn if ready[lane][slot] and not self.issuing_last(lane, slot)]

    def issuing_last(self, lane, slot):
        """The last pixel of the tile is issued in this cycle."""
        if not (self.grant_valid and self.grant_lane == lane and self.grant_slot == slot):
            return False
        return self.position[lane][slot] == self.records[lane][slot].pixels - 1

    def pick_lane(self, eligible):
        candidates = [(self.grant_lane + step) % 4 for step in range(1, 5)]
        candidates = [lane for lane in candidates if eligible[lane]]
        if not candidates:
            return self.grant_lane
        if self.options.issue_choice == "most_credit":
            return max(candidates, key=lambda lane: self.credits[lane])
        return candidates[0]

    # ----------------------------------------------------------------------
    # One cycle
    # ----------------------------------------------------------------------

    def step(self):
        options = self.options
        lanes = self.lanes
        cycle = self.cycle

        # Command acceptance
        accept = self.cmd_valid and self.cmd_ready
        if accept:
            tile = self.tiles[self.next_tile]
            accept_lane = self.chosen_lane
            accept_size = options.size(tile)
            accept_slot = self.free_slot(accept_lane, accept_size, self.allocated)
            assert accept_slot is not None
            choice = sum(1 for lane in range(4)
                         if self.free_slot(lane, accept_size, self.allocated) is not None)
            self.accept_choices.append((cycle, choice))

        # Window port
        beat_valid = self.win_valid and self.win_ready
        window_end = beat_valid and self.beat_count == self.window_queue[0][2] - 1
        queue_count_next = self.queue_count + int(accept) - int(window_end)

        # North register
        main_pop = bool(self.north) and self.spine_grant[self.north[0][0]]
        popped = self.north[0] if main_pop else None
        if len(self.north) == 2:
            skid_valid_next = not main_pop
        else:
            skid_valid_next = beat_valid and bool(self.north) and not main_pop
        room_next = not skid_valid_next

        # Pixel issue arbitration
        choices = [self.issue_slots(lane) for lane in range(4)]
        eligible = [bool(choice) for choice in choices]
        arbitrate = (not self.grant_valid or options.transform_rate == 1) and any(eligible)
        pick = self.pick_lane(eligible) if arbitrate else None

        # Lane control
        takes = [False] * 4
        pops = [False] * 4
        finals = [False] * 4
        states = [None] * 4
        for lane in lanes:
            head_valid = bool(lane.beats)
            pop = not lane.clamp_valid and head_valid
            final_tap = lane.active and lane.count == lane.item[0] - 1
            if options.beats == "burst":
                blocked = head_valid
            elif options.beats == "hold" or lane.active:
                blocked = len(lane.beats) > 1 or (head_valid and not pop)
            else:
                blocked = len(lane.beats) - int(pop) > 1
            available = bool(lane.queue) and (not options.early or self.lane_window[lane.index][lane.queue[0][2]])
            room = lane.reserved < options.output_depth
            take = (not lane.active or final_tap) and available and room and not blocked
            takes[lane.index] = take
            pops[lane.index] = pop
            finals[lane.index] = final_tap
            if self.trace:
                reason = self.lane_state(lane, take, available, room, blocked)
                states[lane.index] = (reason, lane.clamp_valid, pop)

        # Pixel merge
        transfers = [lanes[lane].pixel_valid and self.merge_ready[lane] for lane in range(4)]
        arrival = any(transfers)
        if self.pix_valid:
            self.pixels += 1
            self.pixel_cycles.append(cycle)
        if options.merge == "back_to_back":
            waiting_out = [lanes[lane].finished - int(transfers[lane]) > 0 for lane in range(4)]
        else:
            waiting_out = [lanes[lane].pixel_valid and not transfers[lane] for lane in range(4)]
        merge_pick = None
        for step in range(1, 5):
            candidate = (self.merge_last + step) % 4
            if waiting_out[candidate]:
                merge_pick = candidate
                break

        if self.trace:
            self.timeline.append((states, self.transform_state(arbitrate),
                                  self.bus_state(main_pop), self.heavy_lanes(), self.merge_state(transfers)))
            self.last_transfers = transfers

        # ------------------------------------------------------------------
        # Register updates
        # ------------------------------------------------------------------

        released = [None] * 4
        credit_returns = [False] * 4
        for lane in lanes:
            index = lane.index

            # release and clamp stage
            released[index] = lane.release
            lane.release = lane.clamp_release if lane.clamp_valid else None
            restart = takes[index] and not lane.active and options.restart == "bypass"
            item = lane.queue[0] if restart else lane.item
            ending = finals[index] or (restart and item[0] == 1)
            lane.clamp_release = item[2] if (ending and item[1]) else None
            lane.clamp_valid = lane.active or restart

            # stepper
            if ending:
                lane.completing.append(cycle + TAP_TO_OUTPUT)
            if takes[index]:
                lane.item = lane.queue.popleft()
                lane.active = not (restart and ending)
                lane.count = int(restart)
                lane.taps_pending -= lane.item[0]
                lane.taken.append((cycle, lane.item[0]))
            elif finals[index]:
                lane.active = False
            elif lane.active:
                lane.count += 1

            # work queue
            while lane.arriving and lane.arriving[0][0] == cycle + 1:
                lane.queue.append(lane.arriving.popleft()[1])
            assert len(lane.queue) <= options.work_depth
            credit_returns[index] = lane.work_credit
            lane.work_credit = takes[index]

            # output queue
            leave = transfers[index]
            if leave:
                lane.head = None
            if lane.completing and lane.completing[0] == cycle:
                lane.completing.popleft()
                lane.finished += 1
                taken, taps = lane.taken.popleft()
                lane.latency[cycle + 1 - taken - taps] += 1
                lane.waiting.append((taken, taps))
            if lane.head is None and lane.waiting:
                taken, taps = lane.waiting.popleft()
                lane.head = cycle + 1
                lane.port_latency[cycle + 1 - taken - taps] += 1
            lane.finished -= int(leave)
            lane.reserved += int(takes[index]) - int(leave)

            # load port
            arrived = self.port[index]
            if pops[index]:
                lane.beats.popleft()
            claimed = len(lane.beats) + int(arrived is not None) + int(lane.load_ready) \
                + int(lane.ready_before) + 1
            lane.ready_before = lane.load_ready
            self.spine_grant[index] = lane.load_ready
            lane.load_ready = claimed <= options.skid_depth
            if arrived is not None:
                lane.beats.append(arrived)
                assert len(lane.beats) <= options.skid_depth
                if arrived[2]:
                    self.loaded[index][arrived[1]] = True
                    self.lane_window[index][arrived[1]] = True
                    accepted = self.accepted_at.pop((index, arrived[1]))
                    self.window_times.append((accepted, cycle + 1))

        # pixel issue
        if self.grant_valid:
            lane = self.grant_lane
            slot = self.grant_slot
            record = self.records[lane][slot]
            position = self.position[lane][slot]
            taps = record.taps[position]
            last = position == record.pixels - 1
            self.last_slot[lane] = slot
            self.lanes[lane].arriving.append((cycle + ISSUE_TO_QUEUE, (taps, last, slot)))
            self.lanes[lane].taps_pending += taps
            self.unissued_taps[lane] -= taps
            if last:
                self.position[lane][slot] = 0
                self.loaded[lane][slot] = False
                self.issuable[lane][slot] = False
                self.order[lane].remove(slot)
            else:
                self.position[lane][slot] = position + 1
        for lane in range(4):
            self.credits[lane] += int(credit_returns[lane]) - int(arbitrate and pick == lane)
        if arbitrate:
            self.grant_lane = pick
            self.grant_slot = choices[pick][0]
        self.grant_valid = arbitrate

        # tile records and window slots
        if accept:
            for slot in range(accept_slot, accept_slot + accept_size):
                self.allocated[accept_lane][slot] = True
            self.records[accept_lane][accept_slot] = tile
            self.issuable[accept_lane][accept_slot] = True
            self.order[accept_lane].append(accept_slot)
            self.unissued_taps[accept_lane] += sum(tile.taps)
            self.window_queue.append((accept_lane, accept_slot, options.beats_of(tile)))
            self.accepted_at[(accept_lane, accept_slot)] = cycle
        for lane in range(4):
            slot = released[lane]
            if slot is not None:
                self.lane_window[lane][slot] = False
                size = options.size(self.records[lane][slot])
                for part in range(slot, slot + size):
                    self.allocated[lane][part] = False

        # window queue, north register and lane port registers
        if main_pop:
            self.north.popleft()
        if beat_valid:
            lane, slot, beats = self.window_queue[0]
            self.north.append((lane, slot, window_end))
            self.beat_count = 0 if window_end else self.beat_count + 1
            if window_end:
                self.window_queue.popleft()
        assert len(self.north) <= 2
        for lane in range(4):
            self.port[lane] = popped if (popped is not None and popped[0] == lane) else None
        self.queue_count = queue_count_next
        self.win_ready = queue_count_next != 0 and room_next

        # testbench ports
        if accept:
            self.jobs.append(options.beats_of(tile))
            self.next_tile += 1
        if beat_valid:
            self.beat += 1
            if self.beat == self.jobs[0]:
                self.jobs.popleft()
                self.beat = 0

        # The command seen now stays on the port unless it was taken, so
        # the ready register may depend on its window size.
        waiting = self.cmd_valid and not accept
        chosen = None
        if waiting:
            chosen = self.choose_lane(options.size(self.tiles[self.next_tile]), self.allocated)
        self.cmd_ready = waiting and chosen is not None
        if chosen is not None:
            self.chosen_lane = chosen
        self.cmd_valid = self.next_tile < len(self.tiles)
        self.win_valid = bool(self.jobs)

        # merge registers
        self.pix_valid = arrival
        self.merge_ready = [merge_pick == lane for lane in range(4)]
        if merge_pick is not None:
            self.merge_last = merge_pick

        self.cycle += 1

    # ----------------------------------------------------------------------
    # Trace
    # ----------------------------------------------------------------------

    def lane_state(self, lane, take, available, room, blocked):
        """Why the stepper issues no tap in this cycle."""
        if lane.active:
            return "tap"
        if take:
            return "stepper restart"
        if available and blocked:
            return "held for beats"
        if available and not room:
            return "output queue full"
        index = lane.index
        if not any(self.allocated[index]):
            return "no tile"
        if any(self.loaded[index]) or lane.arriving:
            return "waiting for work items"
        return "waiting for window"

    def transform_state(self, arbitrate):
        if self.grant_valid:
            return "issue"
        if arbitrate:
            return "grant"
        if any(sum(row) > 1 for row in self.loaded):
            return "idle, no credit, a second tile loaded"
        if any(any(row) for row in self.loaded):
            return "idle, no credit"
        if any(any(row) for row in self.allocated):
            return "idle, windows loading"
        return "idle, no tile"

    def bus_state(self, main_pop):
        if main_pop:
            return "beat to a lane"
        if self.north:
            return "head beat held by its lane"
        if self.queue_count:
            return "window queued, north register empty"
        return "no window accepted"

    def merge_state(self, transfers):
        if any(transfers):
            return "pixel to the port"
        valid = [lane.index for lane in self.lanes if lane.pixel_valid]
        if not valid:
            return "no pixel"
        if any(self.last_transfers[lane] for lane in valid):
            return "pixel held, its lane granted the cycle before"
        return "pixel held, grant not yet registered"

    def heavy_lanes(self, threshold=7):
        return sum(1 for lane in self.lanes if lane.active and lane.item[0] > threshold)

    # ----------------------------------------------------------------------
    # Runs
    # ----------------------------------------------------------------------

    def run_until_pixels(self, count, limit=10000000):
        while self.pixels < count:
            self.step()
            if self.cycle > limit:
                raise RuntimeError("no progress after %d cycles" % limit)

    def edge_of_pixel(self, count):
        """Clock edge at which the testbench has seen count pixels."""
        return self.pixel_cycles[count - 1] + 1

    def lane_latency(self, port=False):
        """Longest lane latency beyond N, from the take until the pixel is
        in the output queue, or until it is valid at the port."""
        counters = [lane.port_latency if port else lane.latency for lane in self.lanes]
        return max(max(counter) for counter in counters if counter)


def measure(tiles, start, stop, options=None, trace=False):
    """Rate in Mpixel/s between the testbench's pixel counts start and stop,
    as its rate window measures them, with the engine and the cycles."""
    engine = Engine(tiles, options, trace)
    engine.run_until_pixels(stop)
    first = engine.edge_of_pixel(start)
    last = engine.edge_of_pixel(stop)
    value = (stop - start) / ((last - first) * PERIOD_NS * 1e-3)
    return value, engine, first, last


def rate(tiles, start, stop, options=None):
    return measure(tiles, start, stop, options)[0]


def breakdown(engine, first, last):
    """Counts of SRAM port, transform and load bus states over cycles first
    to last - 1 of a traced engine. An SRAM cycle without a read or a write
    takes the reason for which the stepper issued no tap a cycle before."""
    lanes = collections.Counter()
    transform = collections.Counter()
    bus = collections.Counter()
    heavy = collections.Counter()
    merge = collections.Counter()
    timeline = engine.timeline
    for cycle in range(first, last):
        states, issue, beat, count, output = timeline[cycle]
        for lane, (_, read, write) in enumerate(states):
            if read:
                lanes["tap read"] += 1
            elif write:
                lanes["beat write"] += 1
            else:
                lanes[timeline[cycle - 1][0][lane][0]] += 1
        transform[issue] += 1
        bus[beat] += 1
        heavy[count] += 1
        merge[output] += 1
    return dict(lanes=lanes, transform=transform, bus=bus, heavy=heavy, merge=merge)


# --------------------------------------------------------------------------
# Testbench runs
# --------------------------------------------------------------------------

FIGURE_NAMES = {0: "rate_mpix_s", 1: "correlated_mpix_s", 2: "workload_mpix_s",
                3: "alternating_mpix_s", 4: "ramp_mpix_s", 5: "clustered_mpix_s",
                6: "worst_mix_mpix_s", 7: "alternating_full_mpix_s", 8: "clustered_full_mpix_s",
                9: "heavy_run_full_mpix_s"}


def bench_tile(tile):
    """Tap counts of a testbench tile, from the bit-exact transform."""
    import mbe
    fields = tile["fields"]
    taps = [mbe.pixel_work(fields, tile["old"], column, row)["taps"]
            for row in range(fields["height"] + 1) for column in range(16)]
    return Tile(taps, "tag %d" % fields["tag"], small=bool(fields["small"]))


def bench_parts(run):
    """Tiles of a testbench run by the mark that releases them, with the
    count of pixels before each part."""
    parts = collections.OrderedDict()
    for tile in run.tiles:
        parts.setdefault(tile["gate"], []).append(tile)
    first = {}
    total = 0
    for gate, tiles in parts.items():
        first[gate] = total
        total += sum(16 * (tile["fields"]["height"] + 1) for tile in tiles)
    return parts, first


def window_gates(run):
    """Rate windows of a testbench run as (figure, gate, start, stop), each
    on the tiles released by one mark and counted from its first pixel."""
    import cases
    _, first = bench_parts(run)
    windows = []
    waited = 0
    start = None
    for code, a, _, _ in run.script:
        if code == cases.OP_WAIT_PIXELS:
            waited = a
        elif code == cases.OP_RATE_START:
            start = waited
        elif code == cases.OP_RATE_STOP:
            gate = max(gate for gate in first if first[gate] <= start)
            windows.append((FIGURE_NAMES[a], gate, start - first[gate], waited - first[gate]))
    return windows


def bench_windows(run):
    """Rate windows of a testbench run as (figure, tiles, start, stop)."""
    parts, _ = bench_parts(run)
    return [(figure, [bench_tile(tile) for tile in parts[gate]], start, stop)
            for figure, gate, start, stop in window_gates(run)]


# --------------------------------------------------------------------------
# Worst mix
# --------------------------------------------------------------------------

SEARCH_TILES = 104
SEARCH_FIRST = 16
SEARCH_LAST  = 96


def mix_rate(pattern, options=None):
    """Rate of a repeated tap-count pattern, between the pixels of tiles
    SEARCH_FIRST and SEARCH_LAST."""
    tiles = sequence(pattern, SEARCH_TILES)
    return rate(tiles, SEARCH_FIRST * 128, SEARCH_LAST * 128, options)


def lower_to_rule(pattern, random):
    pattern = list(pattern)
    while not meets_rule(pattern):
        index = random.randrange(len(pattern))
        pattern[index] = max(1, pattern[index] - 1)
    return pattern


SEEDS = [[1, 13], [13, 13, 13, 13, 1, 1, 1, 1], [16, 16, 16, 4, 1, 1, 1, 1],
         [16, 1, 1, 16, 1, 1, 16, 4], [10, 10, 10, 10, 10, 2, 2, 2], [16, 16, 4, 4, 4, 4, 4, 4],
         [12, 12, 12, 4, 4, 4, 4, 4], [16, 16, 16, 3, 1, 1, 1, 1, 2],
         [16, 16, 16, 3, 1, 1, 1, 2], [12, 10, 12, 10, 9, 1, 1, 1], [15, 14, 10, 13, 1, 1, 1, 1],
         [2, 4, 1, 10, 10, 15, 13, 1], [16, 1, 1, 4, 1, 1, 16, 16], [15, 1, 1, 4, 1, 1, 16, 16],
         [4, 2, 1, 10, 10, 15, 13, 1], [14, 1, 1, 2, 4, 2, 16, 16], [1, 1, 1, 4, 1, 16, 16, 16]]


def search(options, seconds, seed=1, report=None):
    """Repeated patterns of 2 to 16 tiles of 1 to 16 taps within the
    eight-tile rule, improved one change at a time from the seeds and from
    random starts, for the lowest rate. Returns (rate, pattern, mixes
    scored, seconds)."""
    import random as random_module
    import time
    random = random_module.Random(seed)
    scores = {}

    def score(pattern):
        key = tuple(pattern)
        if key not in scores:
            scores[key] = mix_rate(pattern, options)
        return scores[key]

    start = time.time()
    best = None
    restart = 0
    while time.time() - start < seconds:
        if restart < len(SEEDS):
            current = list(SEEDS[restart])
        else:
            length = random.choice([2, 3, 4, 5, 6, 7, 8, 8, 9, 10, 12, 16])
            current = lower_to_rule([random.choice([1, 1, 2, 3, 4, 7, 10, 13, 16, 16])
                                     for _ in range(length)], random)
        restart += 1
        current_rate = score(current)
        if best is None or current_rate < best[0]:
            best = (current_rate, list(current))
            if report:
                report("%.2f %s after %.0f s" % (best[0], best[1], time.time() - start))
        for _ in range(40):
            trial = list(current)
            move = random.random()
            if move < 0.5:
                trial[random.randrange(len(trial))] = random.randint(1, 16)
            elif move < 0.75:
                first, second = random.sample(range(len(trial)), 2)
                trial[first], trial[second] = trial[second], trial[first]
            elif move < 0.87 and len(trial) < 16:
                trial.insert(random.randrange(len(trial) + 1), random.randint(1, 16))
            elif len(trial) > 2:
                del trial[random.randrange(len(trial))]
            trial = lower_to_rule(trial, random)
            trial_rate = score(trial)
            if trial_rate < current_rate:
                current, current_rate = trial, trial_rate
            if best is None or trial_rate < best[0]:
                best = (trial_rate, trial)
                if report:
                    report("%.2f %s after %.0f s" % (best[0], best[1], time.time() - start))
            if time.time() - start > seconds:
                break
    return best + (len(scores), time.time() - start)


# --------------------------------------------------------------------------
# Designs and figures
# --------------------------------------------------------------------------

RELEASE_1_1 = dict(work_depth=8, issue_choice="round_robin", restart="restart")

DESIGNS = collections.OrderedDict([
    ("release 1.2",                  dict()),
    ("release 1.1",                  RELEASE_1_1),
    ("release 1.0.1",                dict(RELEASE_1_1, issue="in_order", beats="hold", store="halves")),
    ("1.1 issuing in order",         dict(RELEASE_1_1, issue="in_order")),
    ("1.1 holding beats",            dict(RELEASE_1_1, beats="hold")),
    ("1.1 in halves",                dict(RELEASE_1_1, store="halves")),
    ("1.1 most credit first",        dict(RELEASE_1_1, issue_choice="most_credit")),
    ("1.1 first tap on take",        dict(RELEASE_1_1, restart="bypass")),
    ("1.1 merge back to back",       dict(RELEASE_1_1, merge="back_to_back")),
    ("1.1 most credit, tap on take", dict(RELEASE_1_1, issue_choice="most_credit", restart="bypass")),
    ("1.2 with 8 credits",           dict(work_depth=8)),
    ("1.2 without tap on take",      dict(restart="restart")),
    ("1.2 in turn",                  dict(issue_choice="round_robin")),
    ("1.2 with 32 credits",          dict(work_depth=32)),
    ("1.2 with 48 credits",          dict(work_depth=48)),
    ("1.2 with 64 credits",          dict(work_depth=64)),
    ("1.2 with 16 outputs",          dict(output_depth=16)),
    ("1.2 least work",               dict(lane_choice="least_work")),
    ("1.2 merge back to back",       dict(merge="back_to_back")),
    ("1.2 issuing before windows",   dict(early=True)),
    ("1.2 early, 48 credits",        dict(early=True, work_depth=48)),
    ("1.2 two field units",          dict(transform_rate=1)),
    # 256 items are every pixel of a lane's two full windows, so the
    # credits never bind
    ("1.2 with 256 credits",         dict(work_depth=256)),
    ("1.2 256 credits, least work",  dict(work_depth=256, lane_choice="least_work")),
    ("1.2 64 credits, back to back", dict(work_depth=64, merge="back_to_back")),
    ("1.2 256 credits, all changes", dict(work_depth=256, lane_choice="least_work", early=True,
                                          output_depth=64, merge="back_to_back")),
])


def rate_windows():
    import cases
    windows = []
    for builder in (cases.run_rate, cases.run_correlated, cases.run_workload, cases.run_latency):
        windows += bench_windows(builder())
    return windows


def latency_run(options):
    """Longest lane latency beyond N at the lane port in the latency run,
    each part from an idle engine: in the parts of one tile, where a lane
    sees no backpressure, and in the part of 16 tiles, where the pixel
    merge grants a lane at most every other cycle. The run's rate windows
    are left out."""
    import cases
    run = cases.run_latency()
    parts, _ = bench_parts(run)
    measured = set(gate for _, gate, _, _ in window_gates(run))
    alone, shared = 0, 0
    for gate, tiles in parts.items():
        if gate in measured:
            continue
        model_tiles = [bench_tile(tile) for tile in tiles]
        engine = Engine(model_tiles, options)
        engine.run_until_pixels(sum(tile.pixels for tile in model_tiles))
        assert engine.lane_latency() <= TAP_TO_OUTPUT + 1
        if len(tiles) == 1:
            alone = max(alone, engine.lane_latency(port=True))
        else:
            shared = max(shared, engine.lane_latency(port=True))
    return alone, shared


def print_breakdown(engine, first, last):
    tables = breakdown(engine, first, last)
    titles = dict(lanes="SRAM port cycles of the four lanes", transform="transform cycles",
                  bus="load bus cycles", heavy="lanes stepping pixels of more than 7 taps",
                  merge="pixel merge cycles")
    for key, counter in tables.items():
        total = sum(counter.values())
        print(titles[key])
        for name, count in sorted(counter.items(), key=lambda item: -item[1]):
            print("    %-42s %8d  %5.1f%%" % (name, count, 100.0 * count / total))
    times = [loaded - accepted for accepted, loaded in engine.window_times if first <= accepted < last]
    if times:
        print("windows accepted %d, acceptance to loaded %.0f cycles on average, %d at most"
              % (len(times), sum(times) / len(times), max(times)))
    choices = collections.Counter(choice for cycle, choice in engine.accept_choices if first <= cycle < last)
    print("acceptances by lanes with room: %s" % dict(sorted(choices.items())))


def main():
    import argparse
    import ast
    import json
    parser = argparse.ArgumentParser(description="Cycle model of the engine's pixel rate.")
    parser.add_argument("command", choices=["figures", "trace", "search"])
    parser.add_argument("--design", default="release 1.2", choices=list(DESIGNS))
    parser.add_argument("--mix", help="repeated tap counts, such as [1,13]")
    parser.add_argument("--window", default="alternating_mpix_s", choices=sorted(FIGURE_NAMES.values()),
                        help="testbench rate window to trace where no mix is given")
    parser.add_argument("--seconds", type=float, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--small-taps", type=int, help="tap count up to which a synthetic tile takes "
                        "the small window, in place of the design's")
    arguments = parser.parse_args()
    options = Options(**DESIGNS[arguments.design])
    if arguments.small_taps is not None:
        options.small_taps = arguments.small_taps

    if arguments.command == "figures":
        windows = rate_windows()
        for name, settings in DESIGNS.items():
            design = Options(**settings)
            figures = ["%s %.2f" % (figure, rate(tiles, start, stop, design))
                       for figure, tiles, start, stop in windows]
            alone, shared = latency_run(design)
            print("%-28s %s, latency N + %d alone, N + %d in four lanes"
                  % (name, ", ".join(figures), alone, shared))

    elif arguments.command == "trace":
        if arguments.mix:
            tiles = sequence(ast.literal_eval(arguments.mix), SEARCH_TILES)
            start, stop = SEARCH_FIRST * 128, SEARCH_LAST * 128
        else:
            figure, tiles, start, stop = [window for window in rate_windows()
                                          if window[0] == arguments.window][0]
        value, engine, first, last = measure(tiles, start, stop, options, trace=True)
        print("%s: %.2f Mpixel/s over cycles %d to %d" % (arguments.design, value, first, last))
        print_breakdown(engine, first, last)

    else:
        best = search(options, arguments.seconds, arguments.seed, report=print)
        print(json.dumps(dict(design=arguments.design, seed=arguments.seed, rate=round(best[0], 2), mix=best[1],
                              mixes=best[2], seconds=round(best[3]))))


if __name__ == "__main__":
    main()
