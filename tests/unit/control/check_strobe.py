#!/usr/bin/env python3
# ============================================================================
# check_strobe.py : word loads, arming and overrun runs from strobe_tb
# ============================================================================
"""Check the event record of strobe_tb.

Each line of the record starts with its kind and the core cycle: S strobe,
V active words of a channel 16 cycles after a strobe, W broadcast bus word at
a channel, R change of an active word, B beat, T turn_valid, Q broadcast
request, F end of a broadcast, L end of a discriminator pass with the lock
counts and flags, C register write, D register read, M scenario mark. X lines
hold the memories read back at the end of the overrun scenario.
"""

import argparse
import sys
from collections import defaultdict

# A message sends its words in channel order, each channel's at most once,
# and spaces them by under 100 cycles. A broadcast requested during a run
# follows the run's closure at once.
MESSAGE_GAP = 300

# A channel loads its words within this many cycles of the timer's strobe
LOAD_WINDOW = 15

# The bench places a timed request within one pclk period of the target
REQUEST_TOLERANCE = 12

SELECT_NAMES = {0: "carrier", 1: "code", 2: "setup"}
KINDS = ("carrier", "code", "setup")

STATUS_BUSY = 0x01
STATUS_OVERRUN = 0x08
STATUS_ARMED = 0x20


class Record:
    def __init__(self, path):
        self.channels = 0
        self.scenario = ""
        self.initial = {}
        self.strobes = {}
        self.snapshots = defaultdict(dict)
        self.words = []
        self.changes = []
        self.beats = []
        self.turns = []
        self.requests = []
        self.broadcast_ends = []
        self.passes = []
        self.writes = []
        self.reads = []
        self.marks = []
        self.dumps = {}
        self.errors = []
        with open(path) as handle:
            for line in handle:
                self.parse(line.split())

    def parse(self, field):
        if not field:
            return
        kind = field[0]
        if kind == "P":
            self.channels = int(field[2])
            self.scenario = field[4]
        elif kind == "I":
            self.initial[int(field[2])] = (int(field[3], 16), int(field[4], 16), int(field[5], 16))
        elif kind == "S":
            self.strobes[int(field[2])] = int(field[1])
        elif kind == "V":
            self.snapshots[int(field[2])][int(field[3])] = (
                int(field[4], 16), int(field[5], 16), int(field[6], 16))
        elif kind == "W":
            self.words.append((int(field[1]), int(field[2]), int(field[3]), int(field[4], 16)))
        elif kind == "R":
            self.changes.append((int(field[1]), int(field[2]), field[3], int(field[4], 16)))
        elif kind == "B":
            self.beats.append((int(field[1]), int(field[2], 16)))
        elif kind == "T":
            self.turns.append(int(field[1]))
        elif kind == "Q":
            self.requests.append(int(field[1]))
        elif kind == "F":
            self.broadcast_ends.append(int(field[1]))
        elif kind == "L":
            self.passes.append((int(field[1]), int(field[2]), int(field[3], 16), int(field[4], 16)))
        elif kind == "C":
            self.writes.append((int(field[1]), int(field[2], 16), int(field[3], 16)))
        elif kind == "D":
            self.reads.append((int(field[1]), field[2], int(field[3], 16)))
        elif kind == "M":
            self.marks.append((int(field[1]), field[2:]))
        elif kind == "X":
            self.dumps[(int(field[1]), int(field[2], 16))] = int(field[3], 16)
        elif kind == "E":
            self.errors.append("APB error response at cycle %s, address %s" % (field[1], field[2]))

    def strobe_before(self, cycle):
        """Index of the last strobe at or before `cycle`, or 0."""
        best = 0
        for index, strobe in self.strobes.items():
            if strobe <= cycle and index > best:
                best = index
        return best

    def strobe_after(self, cycle):
        """Index of the first strobe after `cycle`, or None."""
        later = [index for index, strobe in self.strobes.items() if strobe > cycle]
        return min(later) if later else None

    def run_starts(self):
        """Strobe index of every run, from the epoch field of its beats."""
        return sorted({((beat >> 16) & 0xFFFF) + 1 for _, beat in self.beats})


class Message:
    def __init__(self, index):
        self.index = index
        self.number = 0
        self.channel = 0
        self.words = {}
        self.first = None
        self.last = None
        self.loaded = None
        self.replaced = False

    @property
    def broadcast(self):
        return any(kind == "setup" for _, kind in self.words)

    @property
    def name(self):
        return "%s %d" % ("broadcast" if self.broadcast else "closure", self.number)


def split_messages(record):
    messages = []
    for cycle, channel, select, data in record.words:
        if select not in SELECT_NAMES:
            continue
        key = (channel, SELECT_NAMES[select])
        if not messages or cycle - messages[-1].last > MESSAGE_GAP or key in messages[-1].words \
                or channel < messages[-1].channel:
            messages.append(Message(len(messages)))
            messages[-1].first = cycle
        message = messages[-1]
        message.words[key] = data
        message.last = cycle
        message.channel = channel
    counts = defaultdict(int)
    for message in messages:
        counts[message.broadcast] += 1
        message.number = counts[message.broadcast]
    return messages


def apply(state, message):
    state = dict(state)
    for (channel, kind), data in message.words.items():
        carrier, code, setup = state[channel]
        if kind == "carrier":
            carrier = data
        elif kind == "code":
            code = data
        else:
            setup = data & 0x7FF
        state[channel] = (carrier, code, setup)
    return state


def describe_loads(record, message, previous):
    """Which strobe each channel's words of `message` took effect at."""
    by_strobe = defaultdict(list)
    unchanged = []
    for (channel, kind), data in sorted(message.words.items()):
        expected = data & 0x7FF if kind == "setup" else data
        before = previous[channel][KINDS.index(kind)]
        if before == expected:
            unchanged.append("ch%d %s" % (channel, kind))
            continue
        taken = None
        for cycle, change_channel, change_kind, value in record.changes:
            if cycle > message.first and change_channel == channel and change_kind == kind \
                    and value == expected:
                taken = cycle
                break
        strobe = record.strobe_before(taken) if taken is not None else None
        by_strobe[strobe].append("ch%d %s" % (channel, kind))
    return by_strobe, unchanged


def check_load_cycles(record, errors):
    """Every change of an active word falls just after a strobe, and all
    the changes of one strobe fall in one cycle."""
    cycles = defaultdict(set)
    for cycle, channel, kind, _ in record.changes:
        strobe = record.strobe_before(cycle)
        offset = cycle - record.strobes.get(strobe, -10 ** 9)
        if strobe == 0 or offset < 1 or offset > LOAD_WINDOW:
            errors.append("channel %d %s word changed at cycle %d, %d cycles after strobe %d" % (
                channel, kind, cycle, offset, strobe))
            continue
        cycles[strobe].add(cycle)
    for strobe, seen in sorted(cycles.items()):
        if len(seen) > 1:
            errors.append("strobe %d: channels load in different cycles %s" % (
                strobe, sorted(seen)))


def check_whole_loads(record, messages, errors):
    """After every strobe the active words are those of complete messages."""
    states = [dict(record.initial)]
    for message in messages:
        states.append(apply(states[-1], message))
    applied = 0
    for strobe in sorted(record.snapshots):
        snapshot = record.snapshots[strobe]
        if len(snapshot) != record.channels:
            continue
        deadline = record.strobes[strobe] + LOAD_WINDOW
        candidates = [count for count in range(applied, len(messages) + 1)
                      if states[count] == snapshot
                      and (count == 0 or messages[count - 1].last < deadline)]
        if not candidates:
            pending = messages[applied] if applied < len(messages) else None
            detail = ""
            if pending is not None:
                loaded = [key for key in sorted(pending.words)
                          if snapshot[key[0]][KINDS.index(key[1])] ==
                          states[applied + 1][key[0]][KINDS.index(key[1])]
                          and states[applied + 1][key[0]] != states[applied][key[0]]]
                detail = ": %s taken only in part (%d of %d words: %s)" % (
                    pending.name, len(loaded), len(pending.words),
                    ", ".join("ch%d %s" % key for key in loaded) or "none")
            errors.append("strobe %d: active words match no whole set of messages%s" % (
                strobe, detail))
            continue
        # Messages that complete before one strobe load together, and the
        # later words replace the earlier ones.
        count = max(candidates)
        for message in messages[applied:count]:
            message.loaded = strobe
            message.replaced = message is not messages[count - 1]
        applied = count
    if not record.snapshots:
        errors.append("no strobe recorded")
        return states
    last_snapshot = max(record.strobes[strobe] for strobe in record.snapshots)
    for message in messages[applied:]:
        if message.last + LOAD_WINDOW < last_snapshot:
            errors.append("%s not loaded by the end of the record" % message.name)
    return states


def load_strobe(record, message, previous):
    """The strobe at which the message took effect, or, when it was split,
    the last strobe at which any of its words did."""
    if message.loaded is not None:
        return message.loaded
    by_strobe, _ = describe_loads(record, message, previous)
    strobes = [strobe for strobe in by_strobe if strobe is not None]
    return max(strobes) if strobes else None


def report_messages(record, messages, states):
    for message in messages:
        previous = states[message.index]
        by_strobe, unchanged = describe_loads(record, message, previous)
        first_strobe = record.strobe_after(message.first)
        request = [cycle for cycle in record.requests if cycle <= message.first]
        head = message.name
        if message.broadcast and request and first_strobe is not None:
            head += " (request %d cycles before strobe %d)" % (
                record.strobes[first_strobe] - request[-1], first_strobe)
        if first_strobe is not None:
            head += ", words at the channels from %+d to %+d cycles of strobe %d" % (
                message.first - record.strobes[first_strobe],
                message.last - record.strobes[first_strobe], first_strobe)
        print(head)
        for strobe in sorted(by_strobe, key=lambda value: -1 if value is None else value):
            label = "never" if strobe is None else "strobe %d" % strobe
            print("    %-10s %s" % (label, ", ".join(by_strobe[strobe])))
        if unchanged:
            print("    %-10s %s" % ("unchanged", ", ".join(unchanged)))


def check_runs_after_broadcasts(record, messages, states, errors):
    """No run starts between a broadcast request and the strobe that loads
    its words, and the first run starts at the strobe after that one. A
    strobe in the cycle of the request starts no run either."""
    runs = record.run_starts()
    for message in messages:
        if not message.broadcast:
            continue
        requests = [cycle for cycle in record.requests if cycle <= message.first]
        loaded = load_strobe(record, message, states[message.index])
        if not requests or loaded is None:
            continue
        request = requests[-1]
        early = [strobe for strobe in runs
                 if record.strobes.get(strobe, 0) >= request and strobe <= loaded]
        for strobe in early:
            errors.append("%s: a run started at strobe %d, but its words load at strobe %d" % (
                message.name, strobe, loaded))
        following = loaded + 1
        if following not in record.strobes:
            continue
        enabled = False
        for cycle, address, data in record.writes:
            if address == 0x010 and cycle < record.strobes[following]:
                enabled = bool(data & 1)
        if enabled and following not in runs:
            errors.append("%s: no run at strobe %d, after the strobe %d that loads its words" % (
                message.name, following, loaded))


def check_turns(record, messages, errors):
    """A loop closure's turnaround word goes out with its rate words, and
    none goes out where the words that load are a broadcast's. A message
    whose words a later one replaced before any strobe never loads."""
    turn_strobes = [record.strobe_before(cycle) for cycle in record.turns]
    for message in messages:
        if message.broadcast or message.loaded is None or message.replaced:
            continue
        if message.loaded not in turn_strobes:
            errors.append("%s: no turn_valid at strobe %d, which loads its rate words" % (
                message.name, message.loaded))
    closure_strobes = {message.loaded for message in messages
                       if not message.broadcast and not message.replaced}
    for cycle, strobe in zip(record.turns, turn_strobes):
        if strobe not in closure_strobes:
            errors.append("turn_valid at cycle %d (strobe %d) loads no closure's words" % (
                cycle, strobe))


def check_locks(record, errors):
    """Every beat carries the lock count and locked flag that the
    discriminator pass of its own run gave, the pass that the strobe starting
    the run began."""
    passes = defaultdict(list)
    for _, strobe, counts, flags in record.passes:
        passes[strobe].append((counts, flags))
    wrong = defaultdict(list)
    for _, beat in record.beats:
        run = ((beat >> 16) & 0xFFFF) + 1
        channel = (beat >> 12) & 0xF
        own = passes.get(run, [])
        if len(own) != 1:
            wrong[run].append("%d discriminator passes ended between strobes %d and %d" % (
                len(own), run, run + 1))
            continue
        counts, flags = own[0]
        want = ((counts >> (4 * channel)) & 0xF, (flags >> channel) & 1)
        got = ((beat >> 8) & 0xF, (beat >> 7) & 1)
        if got != want:
            wrong[run].append("channel %d lock count %d locked %d, its pass gave %d and %d" % (
                (channel,) + got + want))
    for run, faults in sorted(wrong.items()):
        errors.append("run at strobe %d: %s%s" % (
            run, faults[0], " (and %d more beats)" % (len(faults) - 1) if len(faults) > 1 else ""))


def common_checks(record):
    errors = list(record.errors)
    messages = split_messages(record)
    check_load_cycles(record, errors)
    states = check_whole_loads(record, messages, errors)
    report_messages(record, messages, states)
    check_runs_after_broadcasts(record, messages, states, errors)
    check_turns(record, messages, errors)
    check_locks(record, errors)
    return errors, messages, states


# =============================================================================
# Scenarios
# =============================================================================


def check_broadcast(record, errors, messages, states):
    broadcasts = [message for message in messages if message.broadcast]
    targets = [int(text[3]) for _, text in record.marks if text[0] == "broadcast"]
    if len(broadcasts) != len(targets):
        errors.append("%d broadcasts on the bus for %d requests" % (len(broadcasts), len(targets)))
        return
    for message, target in zip(broadcasts, targets):
        requests = [cycle for cycle in record.requests if cycle <= message.first]
        first_strobe = record.strobe_after(requests[-1]) if requests else None
        if first_strobe is None:
            errors.append("%s: no request and strobe around it" % message.name)
            continue
        request = requests[-1]
        placed = record.strobes[first_strobe] - request
        if abs(placed - target) > REQUEST_TOLERANCE:
            errors.append("%s: request placed %d cycles before a strobe, not %d" % (
                message.name, placed, target))
        if len(message.words) != 3 * record.channels:
            errors.append("%s: %d words, not %d" % (
                message.name, len(message.words), 3 * record.channels))
        previous = states[message.index]
        for channel in range(record.channels):
            if previous[channel][2] == message.words.get((channel, "setup"), -1) & 0x7FF:
                errors.append("%s: channel %d setup word unchanged, so its load is not seen" % (
                    message.name, channel))
        loaded = load_strobe(record, message, previous)
        if loaded is not None and loaded > first_strobe + 1:
            errors.append("%s: loaded at strobe %d, later than the strobe after %d" % (
                message.name, loaded, first_strobe))


def check_closure(record, errors, messages):
    for cycle, text in record.marks:
        if text[0] != "closure":
            continue
        run = int(text[2])
        closure = next((message for message in messages if not message.broadcast
                        and message.first > record.strobes[run]), None)
        meeting = record.strobes.get(run + 1)
        status = next((value for read_cycle, name, value in record.reads
                       if name == "status_after_closure" and read_cycle > cycle), None)
        if status is None or not status & STATUS_OVERRUN:
            errors.append("run at strobe %d: strobe %d did not meet it (STATUS %s)" % (
                run, run + 1, "unread" if status is None else "0x%02x" % status))
        if closure is None or meeting is None:
            errors.append("run at strobe %d: no loop closure recorded" % run)
            continue
        print("run at strobe %d, epoch %s: closure words from %+d to %+d cycles of strobe %d, "
              "loaded at strobe %s" % (run, text[4], closure.first - meeting,
                                       closure.last - meeting, run + 1, closure.loaded))


def check_rearm(record, errors, messages, states):
    marks = [(cycle, text[1]) for cycle, text in record.marks if text[0] == "rearm"]
    for index, (cycle, case) in enumerate(marks):
        end = marks[index + 1][0] if index + 1 < len(marks) else float("inf")
        reads = {name: value for read_cycle, name, value in record.reads
                 if cycle < read_cycle < end}
        before = reads.get("status_before_request")
        after = reads.get("status_after_request")
        print("request %s: STATUS 0x%02x before the request, 0x%02x right after it" % (
            case.replace("_", " "), before or 0, after or 0))
        if before is None or not before & STATUS_ARMED:
            errors.append("request %s: the filter was not armed before the request" % case)
        if after != STATUS_BUSY:
            errors.append("request %s: STATUS read 0x%02x right after CTRL = 3, expected 0x%02x" % (
                case, after or 0, STATUS_BUSY))
        requests = [request for request in record.requests if cycle < request < end]
        if len(requests) != 1:
            errors.append("request %s: %d broadcast requests seen" % (case, len(requests)))
            continue
        if case == "after_run":
            disable = [write for write in record.writes
                       if cycle < write[0] < requests[0] and write[1] == 0x010]
            if disable and record.strobe_before(disable[0][0]) != record.strobe_before(requests[0]):
                errors.append("request after run: a strobe fell between CTRL = 0 and the request")
        message = next((message for message in messages
                        if message.broadcast and message.first > requests[0]), None)
        if message is None:
            errors.append("request %s: no broadcast on the bus" % case)
            continue
        loaded = load_strobe(record, message, states[message.index])
        runs = [strobe for strobe in record.run_starts()
                if record.strobes.get(strobe, 0) > requests[0]]
        print("request %s: words loaded at strobe %s, runs from the request on at strobes %s" % (
            case.replace("_", " "), loaded, runs[:3]))


def reads_between(record, start, end):
    return {name: value for cycle, name, value in record.reads if start < cycle < end}


def check_reload(record, errors, messages, states):
    marks = [cycle for cycle, text in record.marks if text[:2] == ["reload", "at_strobe"]]
    if not marks:
        errors.append("reload: no attempt reached a strobe")
        return
    requests = [cycle for cycle in record.requests if cycle > marks[0]]
    if len(requests) != 1:
        errors.append("reload: %d broadcast requests seen" % len(requests))
        return
    request = requests[0]
    strobe = record.strobe_before(request)
    if record.strobes.get(strobe) != request:
        errors.append("reload: the request came %d cycles after strobe %d, not in its cycle" % (
            request - record.strobes.get(strobe, 0), strobe))
        return
    reads = reads_between(record, marks[0], float("inf"))
    before = reads.get("status_before_request")
    after = reads.get("status_after_request")
    print("reload: request in the cycle of strobe %d, STATUS 0x%02x before it and 0x%02x "
          "right after it" % (strobe, before or 0, after or 0))
    if before is None or not before & STATUS_ARMED:
        errors.append("reload: the filter was not armed before the request")
    if after != STATUS_BUSY:
        errors.append("reload: STATUS read 0x%02x right after CTRL = 3, expected 0x%02x" % (
            after or 0, STATUS_BUSY))
    runs = [run for run in record.run_starts() if run >= strobe]
    if strobe in runs:
        errors.append("reload: a run started at strobe %d, in the cycle of the broadcast request"
                      % strobe)
    message = next((message for message in messages
                    if message.broadcast and message.first > request), None)
    if message is None:
        errors.append("reload: no broadcast on the bus")
        return
    loaded = load_strobe(record, message, states[message.index])
    print("reload: words loaded at strobe %s, runs from the request on at strobes %s" % (
        loaded, runs[:3]))
    if loaded != strobe + 1:
        errors.append("reload: words loaded at strobe %s, not at strobe %d" % (loaded, strobe + 1))


def check_queue(record, errors, messages, states):
    marks = [(cycle, int(text[2])) for cycle, text in record.marks
             if text[:2] == ["queue", "second_request"]]
    if len(marks) != 4:
        errors.append("queue: %d cases recorded, not 4" % len(marks))
    ends = marks[1:] + [(float("inf"), None)]
    for (cycle, offset), (end, _) in zip(marks, ends):
        name = "second request at %+d" % offset
        requests = [request for request in record.requests if cycle < request < end]
        if len(requests) != 2:
            errors.append("%s: %d broadcast requests seen, not 2" % (name, len(requests)))
            continue
        first_end = next((done for done in record.broadcast_ends if done > requests[0]), None)
        if first_end is None or requests[1] - first_end != offset:
            errors.append("%s: the request came %s cycles from the end of the first broadcast" % (
                name, "no" if first_end is None else "%+d" % (requests[1] - first_end)))
            continue
        broadcasts = [message for message in messages
                      if message.broadcast and requests[0] < message.first < end]
        ctrl = reads_between(record, cycle, end).get("ctrl_after_broadcasts")
        runs = [run for run in record.run_starts()
                if requests[0] < record.strobes.get(run, 0) < end]
        loaded = [load_strobe(record, message, states[message.index]) for message in broadcasts]
        print("%s: %d broadcasts loaded at strobes %s, CTRL 0x%x after them, runs at strobes %s"
              % (name, len(broadcasts), loaded, ctrl or 0, runs[:3]))
        if len(broadcasts) != 2:
            errors.append("%s: %d broadcasts on the bus for 2 requests" % (name, len(broadcasts)))
            continue
        if ctrl != 0x1:
            errors.append("%s: CTRL read 0x%x after the broadcasts, expected 0x1" % (
                name, ctrl or 0))
        if not runs:
            errors.append("%s: no run after the broadcasts" % name)
        elif loaded[1] is None or runs[0] != loaded[1] + 1:
            errors.append("%s: first run at strobe %d, the second broadcast loads at strobe %s" % (
                name, runs[0], loaded[1]))


def check_lock_case(record, errors):
    """The run that overruns must see later passes change the lock counts
    before its beats, or the case shows nothing."""
    marks = [int(text[2]) for _, text in record.marks if text[0] == "locks"]
    if not marks:
        errors.append("locks: no run recorded")
        return
    run = marks[0]
    status = next((value for _, name, value in record.reads if name == "status_after_run"), None)
    if status is None or not status & STATUS_OVERRUN:
        errors.append("locks: the run at strobe %d did not overrun" % run)
    beats = [(cycle, beat) for cycle, beat in record.beats if (beat >> 16) & 0xFFFF == run - 1]
    if len(beats) != record.channels:
        errors.append("locks: run at strobe %d has %d beats" % (run, len(beats)))
        return
    own = [counts for _, strobe, counts, _ in record.passes if strobe == run]
    later = [counts for cycle, strobe, counts, _ in record.passes
             if strobe > run and cycle < beats[0][0]]
    if not own or not later or later[-1] == own[0]:
        errors.append("locks: no later pass changed the lock counts before the beats of the run "
                      "at strobe %d" % run)
        return
    print("locks: run at strobe %d, channel 0 lock count %d from its pass, %d from the last "
          "pass before its beats, %d in its beat" % (
              run, own[0] & 0xF, later[-1] & 0xF, (beats[0][1] >> 8) & 0xF))


def check_overrun(record, reference, errors):
    def run_of(rec):
        marks = [text for _, text in rec.marks if text[0] == "overrun"]
        return int(marks[0][2]) if marks else None

    run = run_of(record)
    if run is None or run != run_of(reference):
        errors.append("overrun and reference runs start at strobes %s and %s" % (
            run, run_of(reference)))
        return
    status = {rec: next((value for _, name, value in rec.reads if name == "status_after_run"), None)
              for rec in (record, reference)}
    if status[record] is None or not status[record] & STATUS_OVERRUN:
        errors.append("the short epoch did not overrun the run at strobe %d" % run)
    if status[reference] is None or status[reference] & STATUS_OVERRUN:
        errors.append("the reference run overran")
    if record.strobes.get(run + 1, 0) - record.strobes.get(run, 0) >= \
            reference.strobes.get(run + 1, 0) - reference.strobes.get(run, 0):
        errors.append("epoch %d is not shorter in the overrun run" % run)

    def beats(rec):
        return [beat for _, beat in rec.beats if (beat >> 16) & 0xFFFF == run - 1]

    got, expected = beats(record), beats(reference)
    print("run at strobe %d: %d beats, %d in the reference" % (run, len(got), len(expected)))
    if len(got) != record.channels or len(expected) != record.channels:
        errors.append("run at strobe %d: %d beats, reference %d, expected %d" % (
            run, len(got), len(expected), record.channels))
    for channel, (beat, want) in enumerate(zip(got, expected)):
        if beat != want:
            errors.append("beat of channel %d: r %08x v %08x lock %d, without the overrun "
                          "r %08x v %08x lock %d" % (
                              channel, beat >> 64, (beat >> 32) & 0xFFFFFFFF, (beat >> 8) & 0xF,
                              want >> 64, (want >> 32) & 0xFFFFFFFF, (want >> 8) & 0xF))

    def closure(rec):
        messages = split_messages(rec)
        return next((message.words for message in messages
                     if not message.broadcast and message.first > rec.strobes[run]), None)

    got_words, want_words = closure(record), closure(reference)
    if got_words is None or got_words != want_words:
        changed = sorted(key for key in set(got_words or {}) | set(want_words or {})
                         if (got_words or {}).get(key) != (want_words or {}).get(key))
        errors.append("rate words of the run differ for %s" % ", ".join(
            "ch%d %s" % key for key in changed))

    if not reference.dumps or set(record.dumps) != set(reference.dumps):
        errors.append("memory dumps missing or of different extent")
        return
    for bank in sorted({bank for bank, _ in record.dumps}):
        differ = [address for (dump_bank, address) in sorted(record.dumps)
                  if dump_bank == bank
                  and record.dumps[(bank, address)] != reference.dumps[(bank, address)]]
        if differ:
            name = "table" if bank == 20 else "covariance bank C%d" % (bank - 16)
            errors.append("%s: %d words differ, first at address 0x%02x (%08x, without the "
                          "overrun %08x)" % (name, len(differ), differ[0],
                                             record.dumps[(bank, differ[0])],
                                             reference.dumps[(bank, differ[0])]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("--reference", help="record of the same run without the overrun")
    args = parser.parse_args()

    record = Record(args.record)
    if record.scenario == "overrun":
        if not args.reference:
            parser.error("the overrun scenario needs --reference")
        errors = list(record.errors)
        check_overrun(record, Record(args.reference), errors)
        check_locks(record, errors)
    else:
        errors, messages, states = common_checks(record)
        if record.scenario == "broadcast":
            check_broadcast(record, errors, messages, states)
        elif record.scenario == "closure":
            check_closure(record, errors, messages)
        elif record.scenario == "rearm":
            check_rearm(record, errors, messages, states)
        elif record.scenario == "reload":
            check_reload(record, errors, messages, states)
        elif record.scenario == "queue":
            check_queue(record, errors, messages, states)
        elif record.scenario == "locks":
            check_lock_case(record, errors)

    if not any(text[0] == "end" for _, text in record.marks):
        errors.append("the record ends before the scenario did")
    for error in errors:
        print("ERROR: %s" % error)
    print("strobe check %s, %d channels: %d errors" % (
        record.scenario, record.channels, len(errors)))
    print("TEST FAIL" if errors else "TEST PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
