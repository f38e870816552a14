#!/usr/bin/env python3
"""Cycle model of the engine's beat schedule"""

import argparse
import collections
import sys

# Geometry
TILES = 8
LANES = 2
SLOTS = 9
CONTEXTS = TILES * LANES * SLOTS
ROUND = 144
BEAT_EDGES = 16
BEAT_WORDS = 8
EDGE_RING_WORDS = 14
RESULT_RING_WORDS = 7
TAILS = 2
COLUMNS = 4
SEGMENT_RESULTS = 512

# Tile latencies, counted from the tile's own ports
TILE_START = 2              # record_start in cycle s, the tile's cycle counter is 0 in cycle s + 2
TILE_WORD_TO_ISSUE = 1      # eb_word_valid in cycle a, the issue decision may use the word in cycle a + 1
TILE_FREE_TO_ROOM = 1       # an edge word freed by the issue in cycle v shows in eb_room from v + 1
TILE_WRITE_TO_ROOM = 2      # a word noticed in cycle a counts in eb_room from a + 2
TILE_CLOSE_TO_NOTICE = 11   # a beat closed by the issue in cycle x is noticed in beat_valid in cycle x + 11
TILE_RBFREE_TO_CHECK = 1    # rb_free_valid in cycle f frees the word for the issue in cycle f + 1

# Top latencies
ROOM_REGISTER = 2           # eb_room is registered at the feeder, then selected into the decision stage
REQUEST_REGISTER = 1        # a decision in cycle d drives seg_req in cycle d + 1
WEST_REGISTER = 1           # an accepted beat reaches column 0 one cycle later, then one column a cycle
WRITE_REGISTER = 1          # the staging register drives the edge buffer's write port through a register
REQUEST_QUEUE = 2           # seg_req output register and its skid entry
INFLIGHT_CLEAR = TILE_WRITE_TO_ROOM + ROOM_REGISTER + 1
NOTICE_REGISTER = 1         # a beat notice enters the collector's queue before its reads start
COLLECTOR_PINS = 8          # tail, then ring words 0 to 6, one read a cycle
CAPTURE_REGISTER = 1        # read data is registered beside the result buffer before it joins the beat
EAST_QUEUE = 2              # egress register and one skid entry


def close_phase(context):
    """Phase P of the closing edge of a context's beats within a 144-cycle round."""
    tile = context % 8
    lane = (context // 8) % 2
    slot = context // 16
    position = (tile - slot) % SLOTS + SLOTS * lane
    return 8 * position + tile


def context_of_phase(phase):
    tile = phase % 8
    slot = phase % SLOTS
    lane = (phase // 8) // SLOTS
    return 16 * slot + 8 * lane + tile


def beats_per_segment(segment, warmup):
    if segment == 0:
        return SEGMENT_RESULTS // BEAT_EDGES
    return (SEGMENT_RESULTS + warmup) // BEAT_EDGES


def start_round(context, warmup):
    """Round of a context's first request: c x (W + 512) x 9 / 144 cycles, rounded to whole rounds."""
    beats = (SEGMENT_RESULTS + warmup) // BEAT_EDGES
    return (context * beats + ROUND // 2) // ROUND


def column_of(tile):
    return tile % COLUMNS


def request_window(round_trip):
    """Offsets d - X of a request decision after the close X of the beat before the one in use."""
    # Room: word 1 of the beat in use is freed by its edge 2, 27 cycles after X.
    earliest = 27 + TILE_FREE_TO_ROOM + ROOM_REGISTER
    # Data: word 0 of the requested beat must be usable by the close of the beat in use, at X + 144.
    worst_column = COLUMNS - 1
    arrival = REQUEST_REGISTER + round_trip + WEST_REGISTER + worst_column + WRITE_REGISTER
    latest = ROUND - arrival - TILE_WORD_TO_ISSUE
    return earliest, latest


class Engine:
    def __init__(self, warmup, segments, round_trip, request_phase, egress_phase, stall=None):
        self.warmup = warmup
        self.segments = segments
        self.round_trip = round_trip
        self.request_phase = request_phase
        self.egress_phase = egress_phase
        self.stall = stall or (lambda cycle: False)
        self.events = collections.defaultdict(list)

        # Feeder state
        self.feed_segment = [c for c in range(CONTEXTS)]
        self.feed_beat = [0] * CONTEXTS
        self.inflight = [False] * CONTEXTS
        self.request_queue = collections.deque()
        self.expected = collections.deque()
        self.source = collections.deque()
        self.tile_accept = [-100] * TILES
        self.edge_ready = False
        self.round = 0

        # Views of eb_room: written and freed edge words, at the tile and at the feeder
        self.room_written = [0] * CONTEXTS
        self.room_freed = [0] * CONTEXTS
        self.feed_written = [0] * CONTEXTS
        self.feed_freed = [0] * CONTEXTS

        # Tile state per context
        self.words_usable = [0] * CONTEXTS
        self.segment = [c for c in range(CONTEXTS)]
        self.count = [warmup if c == 0 else 0 for c in range(CONTEXTS)]
        self.stream_edge = [0] * CONTEXTS
        self.active = [c < segments for c in range(CONTEXTS)]
        self.ring_busy = [[False] * RESULT_RING_WORDS for _ in range(CONTEXTS)]
        self.tail_busy = [[False] * TAILS for _ in range(TILES)]
        self.ring_freed_at = [[-ROUND] * RESULT_RING_WORDS for _ in range(CONTEXTS)]
        self.room_slack = None
        self.skid = [False] * TILES
        self.skid_yields = 0

        # Collector state per tile
        self.notices = [collections.deque() for _ in range(TILES)]
        self.assembly = [None] * TILES
        self.outgoing = [None] * TILES
        self.sequence_end = [-1] * TILES

        # Egress
        self.pipe = [None] * COLUMNS
        self.east = collections.deque()
        self.advance = True
        self.slot = egress_phase

        # Figures
        self.bubbles = collections.Counter()
        self.issues = 0
        self.result_blocks = 0
        self.collector_waits = 0
        self.results_at = []
        self.requests = 0
        self.request_skips = collections.Counter()
        self.ready_low = 0
        self.late_words = 0
        self.finish_cycle = None

    def at(self, cycle, action):
        self.events[cycle].append(action)

    # Tile: issue decisions of every lane
    def tile_cycle(self, cycle):
        slot = cycle % SLOTS
        for tile in range(TILES):
            checks = []
            for lane in range(LANES):
                context = 16 * slot + 8 * lane + tile
                checks.append(self.tile_check(cycle, tile, context) if self.active[context] else None)

            # Keep the packer's write skid within one word: lane 1 yields unless it closes
            if self.skid[tile] and all(c is not None and c["completes"] for c in checks):
                loser = 0 if checks[1]["closing"] else 1
                checks[loser] = None
                self.skid_yields += 1

            completing = 0
            for lane in range(LANES):
                context = 16 * slot + 8 * lane + tile
                if not self.active[context]:
                    continue
                if checks[lane] is None:
                    self.bubbles[cycle] += 1
                    continue
                self.tile_commit(cycle, tile, context, checks[lane])
                self.issues += 1
                completing += checks[lane]["completes"]
            self.skid[tile] = self.skid[tile] + completing == 2

    def tile_check(self, cycle, tile, context):
        warmup = self.warmup
        count = self.count[context]
        edge = self.stream_edge[context]
        last = count == warmup + SEGMENT_RESULTS - 1
        need = edge // 2 + 1
        if edge % 2 == 1 and not last:
            need = (edge + 1) // 2 + 1
        if self.words_usable[context] < need:
            return None
        closing = count % BEAT_EDGES == BEAT_EDGES - 1
        if closing and cycle % ROUND != close_phase(context):
            return None
        result = count >= warmup
        position = (count - warmup) % BEAT_EDGES
        completes = result and position % 2 == 1
        word = position // 2
        if completes and word < RESULT_RING_WORDS and self.ring_busy[context][word]:
            self.result_blocks += 1
            return None
        if completes and word == RESULT_RING_WORDS and all(self.tail_busy[tile]):
            self.result_blocks += 1
            return None
        return {"completes": completes, "closing": closing, "word": word, "last": last}

    def tile_commit(self, cycle, tile, context, check):
        count = self.count[context]
        segment = self.segment[context]
        edge = self.stream_edge[context]

        # Reserve the result word or a tail
        if check["completes"]:
            word = check["word"]
            if word < RESULT_RING_WORDS:
                slack = cycle - self.ring_freed_at[context][word]
                if self.room_slack is None or slack < self.room_slack:
                    self.room_slack = slack
                self.ring_busy[context][word] = True
            else:
                tail = 0 if not self.tail_busy[tile][0] else 1
                self.tail_busy[tile][tail] = True
                beat = (count - self.warmup) // BEAT_EDGES
                visible = cycle + TILE_CLOSE_TO_NOTICE + NOTICE_REGISTER
                notice = (context, tail, segment, beat, visible)
                self.at(cycle + TILE_CLOSE_TO_NOTICE, lambda t=tile, n=notice: self.notices[t].append(n))

        # Free the edge word on its even visit
        if edge % 2 == 0:
            self.at(cycle + TILE_FREE_TO_ROOM, lambda c=context: self.room_freed.__setitem__(c, self.room_freed[c] + 1))
            self.at(cycle + TILE_FREE_TO_ROOM + ROOM_REGISTER,
                    lambda c=context: self.feed_freed.__setitem__(c, self.feed_freed[c] + 1))

        # Advance the context
        self.stream_edge[context] = edge + 1
        if check["last"]:
            self.count[context] = 0
            self.segment[context] = segment + CONTEXTS
            if self.segment[context] >= self.segments:
                self.active[context] = False
        else:
            self.count[context] = count + 1

    # Feeder: one candidate a cycle, by close phase
    def feeder_cycle(self, cycle):
        phase = (cycle + self.request_phase) % ROUND
        if phase == 0 and cycle > 0:
            self.round += 1
        context = context_of_phase(phase)
        reason = None
        if self.feed_segment[context] >= self.segments:
            reason = "done"
        elif self.round < start_round(context, self.warmup):
            reason = "start"
        elif self.inflight[context]:
            reason = "inflight"
        elif 2 * (self.feed_written[context] - self.feed_freed[context]) > EDGE_RING_WORDS * 2 - BEAT_EDGES:
            reason = "room"
        elif len(self.request_queue) >= REQUEST_QUEUE:
            reason = "queue"
        if reason:
            self.request_skips[reason] += 1
            return
        self.requests += 1
        self.inflight[context] = True
        self.request_queue.append((context, cycle + REQUEST_REGISTER))
        self.expected.append(context)
        beats = beats_per_segment(self.feed_segment[context], self.warmup)
        self.feed_beat[context] += 1
        if self.feed_beat[context] == beats:
            self.feed_beat[context] = 0
            self.feed_segment[context] += CONTEXTS

    # Source and ingress
    def ingress_cycle(self, cycle):
        if self.request_queue and self.request_queue[0][1] <= cycle:
            context, _ = self.request_queue.popleft()
            self.source.append((context, cycle + self.round_trip))

        ready = self.edge_ready
        accepted = False
        if self.source and self.source[0][1] <= cycle:
            if ready:
                context, _ = self.source.popleft()
                expected = self.expected.popleft()
                assert expected == context
                self.accept(cycle, context)
                accepted = True
            else:
                self.ready_low += 1

        # Registered ready for the next cycle
        head = None
        if self.expected:
            head = self.expected[0]
        tile = None if head is None else head % TILES
        self.edge_ready = head is not None and cycle + 1 - self.tile_accept[tile] >= BEAT_WORDS
        return accepted

    def accept(self, cycle, context):
        tile = context % 8
        self.tile_accept[tile] = cycle
        arrival = cycle + WEST_REGISTER + column_of(tile) + WRITE_REGISTER
        for word in range(BEAT_WORDS):
            notice = arrival + word
            self.at(notice + TILE_WORD_TO_ISSUE,
                    lambda c=context: self.words_usable.__setitem__(c, self.words_usable[c] + 1))
            self.at(notice + TILE_WRITE_TO_ROOM,
                    lambda c=context: self.room_written.__setitem__(c, self.room_written[c] + 1))
            self.at(notice + TILE_WRITE_TO_ROOM + ROOM_REGISTER,
                    lambda c=context: self.feed_written.__setitem__(c, self.feed_written[c] + 1))
        self.at(arrival + BEAT_WORDS - 1 + INFLIGHT_CLEAR,
                lambda c=context: self.inflight.__setitem__(c, False))

    # Collector: reads into the assembly register, the outgoing register and the egress windows
    def collector_cycle(self, cycle):
        advance = self.advance
        for tile in range(TILES):
            column = column_of(tile)
            label = (self.slot + 1 - column) % 8
            incoming_free = column == 0 or self.pipe[column - 1] is None
            sending = advance and label == tile and self.outgoing[tile] is not None and incoming_free
            outgoing_free = self.outgoing[tile] is None or sending
            if self.notices[tile] and self.notices[tile][0][4] <= cycle and self.sequence_end[tile] <= cycle:
                if outgoing_free:
                    self.start_reads(cycle, tile)
                else:
                    self.collector_waits += 1
            if sending:
                self.pending_sends.append((tile, self.outgoing[tile]))
                self.outgoing[tile] = None
            if self.assembly[tile] is not None and outgoing_free:
                self.outgoing[tile] = self.assembly[tile]
                self.assembly[tile] = None

        # Egress pipe and east queue; the slot counters run in every cycle
        if advance:
            if self.pipe[COLUMNS - 1] is not None:
                self.east.append(self.pipe[COLUMNS - 1])
            for column in range(COLUMNS - 1, 0, -1):
                self.pipe[column] = self.pipe[column - 1]
            self.pipe[0] = None
            for tile, beat in self.pending_sends:
                assert self.pipe[column_of(tile)] is None, "egress slot taken"
                self.pipe[column_of(tile)] = beat
        self.pending_sends = []
        self.slot = (self.slot + 1) % 8
        assert len(self.east) <= EAST_QUEUE
        if self.east and not self.stall(cycle):
            self.east.popleft()
            self.results_at.append(cycle)
        self.advance = len(self.east) <= EAST_QUEUE - 1

    def start_reads(self, cycle, tile):
        context, tail, segment, beat, _ = self.notices[tile].popleft()
        self.sequence_end[tile] = cycle + COLLECTOR_PINS
        first_pin = cycle + 1
        self.at(first_pin + TILE_RBFREE_TO_CHECK,
                lambda t=tile, n=tail: self.tail_busy[t].__setitem__(n, False))
        for word in range(RESULT_RING_WORDS):
            pin = first_pin + 1 + word
            self.at(pin + TILE_RBFREE_TO_CHECK, lambda c=context, w=word: self.free_ring(c, w))
        last_capture = first_pin + COLLECTOR_PINS + CAPTURE_REGISTER
        self.at(last_capture + 1, lambda t=tile, v=(segment, beat): self.fill(t, v))

    def free_ring(self, context, word):
        self.ring_busy[context][word] = False
        self.ring_freed_at[context][word] = self.now

    def fill(self, tile, beat):
        assert self.assembly[tile] is None, "assembly register overwritten"
        self.assembly[tile] = beat

    def run(self, cycles):
        self.pending_sends = []
        for cycle in range(cycles):
            self.now = cycle
            for action in self.events.pop(cycle, []):
                action()
            self.tile_cycle(cycle)
            self.feeder_cycle(cycle)
            self.ingress_cycle(cycle)
            self.collector_cycle(cycle)
            if self.finish_cycle is None and len(self.results_at) * BEAT_EDGES == SEGMENT_RESULTS * self.segments:
                self.finish_cycle = cycle
                break
        return self


def steady_window(warmup, segments):
    """Cycles in which every context has started and none has finished."""
    period = beats_per_segment(1, warmup) * ROUND
    last_start = (start_round(CONTEXTS - 1, warmup) + 2) * ROUND
    rounds = (segments - 1) // CONTEXTS
    first_finish = (beats_per_segment(0, warmup) + rounds * beats_per_segment(1, warmup)) * ROUND
    return last_start, first_finish, period


def evaluate(engine, warmup, segments):
    begin, end, period = steady_window(warmup, segments)
    periods = (end - begin) // period
    end = begin + periods * period
    bubbles = sum(n for cycle, n in engine.bubbles.items() if begin <= cycle < end)
    results = sum(BEAT_EDGES for cycle in engine.results_at if begin <= cycle < end)
    rate = results / (end - begin) if periods else 0.0
    return begin, end, periods, bubbles, rate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--warmup", type=int, default=128)
    parser.add_argument("--round-trip", type=int, default=90)
    parser.add_argument("--segments", type=int, default=5 * CONTEXTS)
    parser.add_argument("--request-phase", type=int, default=None)
    parser.add_argument("--egress-phase", type=int, default=None)
    parser.add_argument("--stall", type=int, default=0, help="hold result_out_ready low this many cycles in every 97")
    parser.add_argument("--sweep", action="store_true",
                        help="also run the request window's edges, one step outside them, and every egress phase")
    parser.add_argument("--round-trips", type=int, nargs=2, metavar=("FIRST", "LAST"), default=None,
                        help="run the chosen phases at every source round trip from FIRST to LAST and print a table")
    args = parser.parse_args()

    warmup = args.warmup
    failures = []

    # Check the close phases
    phases = [close_phase(c) for c in range(CONTEXTS)]
    if sorted(phases) != list(range(ROUND)):
        failures.append("close phases are not a bijection onto the round")
    if any(context_of_phase(close_phase(c)) != c for c in range(CONTEXTS)):
        failures.append("phase decode does not invert the close phase")
    for tile in range(TILES):
        closes = sorted(close_phase(c) for c in range(CONTEXTS) if c % 8 == tile)
        gaps = [(closes[(i + 1) % len(closes)] - closes[i]) % ROUND for i in range(len(closes))]
        if min(gaps) < 8:
            failures.append(f"tile {tile} closes {min(gaps)} cycles apart")
    print(f"model: close phases checked, {len(failures)} failures")

    # Derive the request phase
    earliest, latest = request_window(args.round_trip)
    print(f"model: request decision {earliest} to {latest} cycles after the close, round trip {args.round_trip}")
    if latest < earliest:
        failures.append("no request window")
    middle = (earliest + latest) // 2
    request_phase = args.request_phase if args.request_phase is not None else (-middle) % ROUND
    print(f"model: request phase D_REQ = {request_phase} (decision {(-request_phase) % ROUND} cycles after the close)")

    # Derive the egress phase so that the window of column 0 opens in the cycle in which the outgoing register fills
    ready_offset = TILE_CLOSE_TO_NOTICE + NOTICE_REGISTER + 1 + COLLECTOR_PINS + CAPTURE_REGISTER + 2
    egress_phase = args.egress_phase if args.egress_phase is not None else (-ready_offset - 1) % 8
    print(f"model: egress slot counter starts at {egress_phase}, a beat is ready to send {ready_offset} cycles after its close")

    start = [start_round(c, warmup) for c in range(CONTEXTS)]
    print(f"model: start rounds 0 to {max(start)}, context 143 waits {start[-1] * ROUND} cycles")

    def run(phase, label, egress=egress_phase):
        period = beats_per_segment(1, warmup) * ROUND
        cycles = (args.segments // CONTEXTS + 3) * period + 20 * ROUND
        stall = (lambda cycle: cycle % 97 < args.stall) if args.stall else None
        engine = Engine(warmup, args.segments, args.round_trip, phase, egress, stall).run(cycles)
        begin, end, periods, bubbles, rate = evaluate(engine, warmup, args.segments)
        print(f"model: {label}: D_REQ {phase}, steady cycles {begin} to {end} ({periods} segment periods), "
              f"bubbles {bubbles}, results per cycle {rate:.3f}, result-side blocks {engine.result_blocks}, "
              f"collector waits {engine.collector_waits}, ready low {engine.ready_low}, "
              f"finished in cycle {engine.finish_cycle}, least room slack {engine.room_slack}, "
              f"skid yields {engine.skid_yields}")
        return engine, periods, bubbles, rate

    engine, periods, bubbles, rate = run(request_phase, "chosen")
    if periods < 1:
        failures.append("the run has no whole segment period in steady state")
    if not args.stall:
        if bubbles != 0:
            failures.append(f"{bubbles} bubbles in steady state")
        if abs(rate - 16 * SEGMENT_RESULTS / (SEGMENT_RESULTS + warmup)) > 1e-9:
            failures.append(f"results per cycle {rate:.3f}")
        if engine.result_blocks or engine.collector_waits:
            failures.append("the result side blocked")
    if engine.finish_cycle is None:
        failures.append("the record did not finish")
    ramp = evaluate_ramp(engine)
    print(f"model: first result in cycle {ramp}")

    if args.sweep:
        for offset in (earliest - 1, earliest, latest, latest + 1):
            phase = (-offset) % ROUND
            _, _, bubbles, _ = run(phase, f"decision {offset} after close")
            inside = earliest <= offset <= latest
            if inside and bubbles:
                failures.append(f"bubbles inside the request window at {offset}")
            if not inside and not bubbles:
                print(f"model: note: no bubbles at {offset}, outside the derived window")
        for phase in range(8):
            _, _, bubbles, _ = run(request_phase, f"egress phase {phase}", phase)
            if bubbles:
                failures.append(f"bubbles with egress phase {phase}")

    # Keep the request and egress phases of the chosen round trip, as the RTL does, for every other round trip
    if args.round_trips:
        first, last = args.round_trips
        target = 16 * SEGMENT_RESULTS / (SEGMENT_RESULTS + warmup)
        print(f"model: round trips {first} to {last} at D_REQ {request_phase} and egress phase {egress_phase}")
        for round_trip in range(first, last + 1):
            period = beats_per_segment(1, warmup) * ROUND
            cycles = (args.segments // CONTEXTS + 3) * period + 20 * ROUND
            engine = Engine(warmup, args.segments, round_trip, request_phase, egress_phase).run(cycles)
            _, _, periods, bubbles, sweep_rate = evaluate(engine, warmup, args.segments)
            print(f"model: round trip {round_trip:3d}: results per cycle {sweep_rate:.3f}, bubbles {bubbles}, "
                  f"first result in cycle {evaluate_ramp(engine)}, finished in cycle {engine.finish_cycle}")
            if periods < 1 or bubbles or abs(sweep_rate - target) > 1e-9 or engine.finish_cycle is None:
                failures.append(f"round trip {round_trip}: results per cycle {sweep_rate:.3f}, bubbles {bubbles}")

    print(f"FIGURE model_results_per_cycle {rate:.3f}")
    for failure in failures:
        print(f"model: FAIL {failure}")
    print("MODEL PASS" if not failures else "MODEL FAIL")
    return 1 if failures else 0


def evaluate_ramp(engine):
    return engine.results_at[0] if engine.results_at else None


if __name__ == "__main__":
    sys.exit(main())
