# ----------------------------------------------------------------------------
# row_model.py
# Slot model of the row unit's sublist maintenance
# ----------------------------------------------------------------------------

import argparse
import bisect
import collections
import os
import random
import sys
import time
from fractions import Fraction

# ----------------------------------------------------------------------------
# Geometry and port budget
# ----------------------------------------------------------------------------

ROW_ENTRIES      = 16
STORE_ROWS       = 128
RECORDS          = 4
QUEUE_DEPTH      = 2
SLOT_READS       = 3
SLOT_WRITES      = 3
DECISION_READS   = 1
CYCLES_PER_SLOT  = 3
FLOWS_PER_ENTRY  = 8
FLOW_IDS         = 1024
MERGES_PER_SLOT  = 1
REQUIRED_RATE    = 333
WAIT_LIMIT       = 4

# Scaled rows (capacity, summary entries) searched exhaustively
EXHAUSTIVE_CONFIGURATIONS = ((4, 8), (4, 14), (6, 10), (8, 8), (16, 6), (16, 7))

# Enqueue port outcome per slot
ACCEPTED         = 1
HELD_BY_QUEUE    = 2
HELD_BY_LIMIT    = 3


def tag_ceiling(length, recip):
    return -(-length * recip // 512)


def pair_is_owed(left, right, capacity=ROW_ENTRIES):
    return left + right <= capacity


def count_bound(stored, owed, capacity=ROW_ENTRIES):
    return 2 * (stored // (capacity + 1)) + 1 + owed


# ----------------------------------------------------------------------------
# Policy
# ----------------------------------------------------------------------------

BASELINE_POLICY = {
    "name":                 "baseline",
    "waited_enqueue_first": False,
    "hold_decision_after":  0,
    "split_when_short":     False,
}

# An enqueue insertion refused in an earlier slot is served ahead of the
# reinsertion, and one refused in two slots holds the next decision, so that
# no delete makes a merge owed in the slot after.
PRIORITY_POLICY = dict(BASELINE_POLICY, name="priority",
                       waited_enqueue_first=True, hold_decision_after=2)

# A full target whose move does not fit the ports left in the slot splits
# instead, when both halves still pair with their neighbours to 17 or more.
REVISED_POLICY = dict(PRIORITY_POLICY, name="revised", split_when_short=True)

POLICIES = {policy["name"]: policy
            for policy in (BASELINE_POLICY, PRIORITY_POLICY, REVISED_POLICY)}


# ----------------------------------------------------------------------------
# Sublist and flow state
# ----------------------------------------------------------------------------

class Sublist:
    __slots__ = ("row", "entries", "least_start")

    def __init__(self, row, entries):
        self.row = row
        self.entries = entries
        self.least_start = None

    def count(self):
        return len(self.entries)


class Record:
    __slots__ = ("flow", "finish", "due", "reinsertion")

    def __init__(self, flow, finish, due):
        self.flow = flow
        self.finish = finish
        self.due = due
        self.reinsertion = None


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Row unit slot model
# ----------------------------------------------------------------------------

class RowModel:

    def __init__(self, summary_entries, policy, loop_delay=4):
        self.summary_entries = summary_entries
        self.flow_limit = FLOWS_PER_ENTRY * summary_entries
        self.policy = policy
        self.loop_delay = loop_delay
        self.sublists = []
        self.free_rows = list(range(STORE_ROWS - 1, -1, -1))
        self.sequence = 0
        self.vtime = 0
        self.records = collections.deque()
        self.reinsertions = collections.deque()
        self.enqueue_queue = collections.deque()
        self.enqueue_stage = None
        self.flows_active = 0
        self.recip = [4095] * FLOW_IDS
        self.last_finish = [0] * FLOW_IDS
        self.frames = [collections.deque() for _ in range(FLOW_IDS)]
        self.rows_read_previous = set()
        self.empty_merges = 0
        self.held_decisions = 0
        self.merge_waits = 0
        self.slot = 0

        # Statistics
        self.peak_sublists = 0
        self.peak_owed_pairs = 0
        self.peak_owed_merges = 0
        self.peak_reinsertions = 0
        self.peak_enqueue_wait = 0
        self.split_refusals = 0
        self.bound_breaks = 0
        self.merges = 0
        self.merges_two_reads = 0
        self.moves = 0
        self.splits = 0
        self.accept_history = []
        self.grant_history = []
        self.measure_from = 0

    # Stored structure views

    def counts(self):
        return [sublist.count() for sublist in self.sublists]

    def stored(self):
        return sum(len(sublist.entries) for sublist in self.sublists)

    def owed_pairs(self):
        counts = self.counts()
        return [index for index in range(len(counts) - 1)
                if pair_is_owed(counts[index], counts[index + 1])]

    def new_key(self, finish, flow, start):
        self.sequence += 1
        return (finish, self.sequence, flow, start)

    def target_of(self, entry):
        if not self.sublists:
            return -1
        heads = [sublist.entries[0] for sublist in self.sublists]
        return max(bisect.bisect_left(heads, entry) - 1, 0)

    def locate(self, entry):
        heads = [sublist.entries[0] for sublist in self.sublists]
        index = bisect.bisect_right(heads, entry) - 1
        position = bisect.bisect_left(self.sublists[index].entries, entry)
        assert self.sublists[index].entries[position] is entry
        return index, position

    def note_sublists(self):
        count = len(self.sublists) + self.empty_merges
        if count > self.peak_sublists:
            self.peak_sublists = count

    # Insertion plan: rows read, rows written and the overflow action

    def plan_insertion(self, entry):
        if not self.sublists:
            return -1, "create", set(), {"new"}
        target = self.target_of(entry)
        sublist = self.sublists[target]
        if sublist.count() < ROW_ENTRIES:
            return target, "insert", {sublist.row}, {sublist.row}
        last = len(self.sublists) - 1
        if target < last and self.sublists[target + 1].count() < ROW_ENTRIES:
            neighbour = self.sublists[target + 1].row
            return target, "move_next", {sublist.row, neighbour}, {sublist.row, neighbour}
        if target > 0 and self.sublists[target - 1].count() < ROW_ENTRIES:
            neighbour = self.sublists[target - 1].row
            return target, "move_previous", {sublist.row, neighbour}, {sublist.row, neighbour}
        return target, "split", {sublist.row}, {sublist.row, "new"}

    def split_keeps_pairs(self, target):
        half = ROW_ENTRIES // 2
        if target > 0 and self.sublists[target - 1].count() + half <= ROW_ENTRIES:
            return False
        last = len(self.sublists) - 1
        if target < last and self.sublists[target + 1].count() + half + 1 <= ROW_ENTRIES:
            return False
        return True

    def apply_insertion(self, entry, target, action):
        if action == "create":
            self.add_sublist(0, [entry])
            return
        sublist = self.sublists[target]
        bisect.insort(sublist.entries, entry)
        sublist.least_start = None
        if action == "move_next":
            neighbour = self.sublists[target + 1]
            neighbour.entries.insert(0, sublist.entries.pop())
            neighbour.least_start = None
            self.moves += 1
        elif action == "move_previous":
            neighbour = self.sublists[target - 1]
            neighbour.entries.append(sublist.entries.pop(0))
            neighbour.least_start = None
            self.moves += 1
        elif action == "split":
            half = ROW_ENTRIES // 2
            right = sublist.entries[half:]
            del sublist.entries[half:]
            self.add_sublist(target + 1, right)
            self.splits += 1

    def add_sublist(self, index, entries):
        if len(self.sublists) >= self.summary_entries:
            self.split_refusals += 1
        self.sublists.insert(index, Sublist(self.free_rows.pop(), entries))
        self.note_sublists()

    def remove_sublist(self, index):
        self.free_rows.append(self.sublists[index].row)
        del self.sublists[index]

    # Owed merge

    def choose_merge(self):
        owed = self.owed_pairs()
        if not owed:
            return None
        for index in owed:
            rows = {self.sublists[index].row, self.sublists[index + 1].row}
            if rows & self.rows_read_previous:
                return index, 1
        return owed[0], 2

    def apply_merge(self, index):
        left = self.sublists[index]
        right = self.sublists[index + 1]
        left.entries.extend(right.entries)
        left.least_start = None
        self.remove_sublist(index + 1)
        self.merges += 1

    # Row unit ports for one slot

    def serve_row_unit(self, decision_row):
        reads_left = SLOT_READS - DECISION_READS
        writes_left = SLOT_WRITES
        rows_read = set()
        rows_written = set()

        def cost(reads, writes):
            return len(reads - rows_read), len(writes - rows_written)

        def take(reads, writes):
            nonlocal reads_left, writes_left
            read_cost, write_cost = cost(reads, writes)
            reads_left -= read_cost
            writes_left -= write_cost
            rows_read.update(reads)
            rows_written.update(row for row in writes if row != "new")

        def try_merge():
            nonlocal reads_left, writes_left

            # Emptied sublist, its row read by the last decision
            if self.empty_merges:
                if reads_left < 1 or writes_left < 1:
                    return False
                reads_left -= 1
                writes_left -= 1
                self.empty_merges -= 1
                self.merges += 1
                return True

            choice = self.choose_merge()
            if choice is None:
                return False
            index, reads_needed = choice
            if reads_needed > reads_left or writes_left < 1:
                return False
            left = self.sublists[index].row
            reads_left -= reads_needed
            writes_left -= 1
            rows_read.update((left, self.sublists[index + 1].row))
            rows_written.add(left)
            if reads_needed == 2:
                self.merges_two_reads += 1
            self.apply_merge(index)
            return True

        def try_insert(entry):
            target, action, reads, writes = self.plan_insertion(entry)
            read_cost, write_cost = cost(reads, writes)
            if read_cost > reads_left and action.startswith("move") \
                    and self.policy["split_when_short"] and self.split_keeps_pairs(target):
                action = "split"
                reads = {self.sublists[target].row}
                writes = {self.sublists[target].row, "new"}
                read_cost, write_cost = cost(reads, writes)
            if read_cost > reads_left or write_cost > writes_left:
                return False
            take(reads, writes)
            self.apply_insertion(entry, target, action)
            return True

        def try_reinsertion():
            if not self.reinsertions:
                return False
            record = self.reinsertions[0]
            if not try_insert(record.reinsertion):
                return False
            self.reinsertions.popleft()
            self.records.remove(record)
            return True

        def try_enqueues(limit):
            served = 0
            while self.enqueue_queue and served < limit:
                entry, waited = self.enqueue_queue[0]
                if not try_insert(entry):
                    break
                self.enqueue_queue.popleft()
                served += 1
            return served

        # Owed merge
        merges_done = 0
        while merges_done < MERGES_PER_SLOT and try_merge():
            merges_done += 1
        if self.empty_merges or self.owed_pairs():
            self.merge_waits += 1

        # Reinsertion and enqueue insertions
        enqueue_waited = bool(self.enqueue_queue) and self.enqueue_queue[0][1] > 0
        if self.policy["waited_enqueue_first"] and enqueue_waited:
            served = try_enqueues(2)
            try_reinsertion()
            try_enqueues(2 - served)
        else:
            try_reinsertion()
            try_enqueues(2)

        # Waiting ages
        for position, (entry, waited) in enumerate(self.enqueue_queue):
            self.enqueue_queue[position] = (entry, waited + 1)
            self.peak_enqueue_wait = max(self.peak_enqueue_wait, waited + 1)
        self.peak_reinsertions = max(self.peak_reinsertions, len(self.reinsertions))
        assert reads_left >= 0 and writes_left >= 0
        if decision_row is not None:
            rows_read.add(decision_row)
        return rows_read

    # Decision (first eligible in finish order)

    def least_start(self, sublist):
        if sublist.least_start is None:
            sublist.least_start = min(entry[3] for entry in sublist.entries)
        return sublist.least_start

    def eligible_winner(self):
        if not self.sublists:
            return None
        stored_least = min(self.least_start(sublist) for sublist in self.sublists)
        threshold = max(self.vtime >> 7, stored_least)
        for sublist in self.sublists:
            if self.least_start(sublist) <= threshold:
                for entry in sublist.entries:
                    if entry[3] <= threshold:
                        return entry
        raise Failure("no eligible entry")

    # Slot

    def step(self, traffic):
        slot = self.slot

        # Head status
        for record in list(self.records):
            if record.due != slot or record.reinsertion is not None:
                continue
            flow = record.flow
            if traffic.head_status_empty(self, flow):
                self.records.remove(record)
                self.frames[flow].clear()
                self.last_finish[flow] = record.finish
                self.flows_active -= 1
            else:
                record.reinsertion = traffic.reinsertion_entry(self, record)
                self.reinsertions.append(record)

        # Decision at C0
        # A head status frees its record, but a reinsertion still waiting
        # from an earlier slot keeps holding one.
        winner = None
        fresh = sum(1 for record in self.reinsertions if record.due == slot)
        enabled = (len(self.records) - fresh < RECORDS and self.sublists
                   and traffic.credits(self))
        hold = self.policy["hold_decision_after"]
        if enabled and hold and self.enqueue_queue and self.enqueue_queue[0][1] >= hold:
            enabled = False
            self.held_decisions += 1
        if enabled:
            winner = traffic.choose_winner(self)
        decision_row = None
        if winner is not None:
            decision_row = self.sublists[self.locate(winner)[0]].row

        # Owed merge, reinsertion, enqueue insertions
        rows_read = self.serve_row_unit(decision_row)
        self.note_sublists()

        # Delete at C2
        if winner is not None:
            index, position = self.locate(winner)
            sublist = self.sublists[index]
            del sublist.entries[position]
            sublist.least_start = None
            if not sublist.entries:
                self.remove_sublist(index)
                self.empty_merges += 1
            self.grant(winner, traffic)

        # Invariant and owed work
        owed = self.owed_pairs()
        owed_merges = self.merges_needed() + self.empty_merges
        self.peak_owed_pairs = max(self.peak_owed_pairs, len(owed) + self.empty_merges)
        self.peak_owed_merges = max(self.peak_owed_merges, owed_merges)
        if len(self.sublists) > count_bound(self.stored(), len(owed)):
            self.bound_breaks += 1
        self.rows_read_previous = rows_read

        # Enqueue input stage and insertion queue
        if self.enqueue_stage is not None and len(self.enqueue_queue) < QUEUE_DEPTH:
            entry = traffic.enqueue_entry(self, self.enqueue_stage)
            if entry is not None:
                self.enqueue_queue.append((entry, 0))
            self.enqueue_stage = None
        request = traffic.offer(self)
        outcome = HELD_BY_LIMIT
        if request is not None:
            flow, new_flow = request
            if self.enqueue_stage is not None:
                outcome = HELD_BY_QUEUE
            elif not new_flow or self.flows_active < self.flow_limit:
                if new_flow:
                    self.flows_active += 1
                traffic.accept(self, request)
                self.enqueue_stage = request
                outcome = ACCEPTED
        self.accept_history.append(outcome)
        self.grant_history.append(winner is not None)
        self.slot += 1

    def grant(self, winner, traffic):
        finish, _, flow, start = winner
        length = traffic.granted_length(self, flow)
        record = Record(flow, finish, self.slot + self.loop_delay)
        self.records.append(record)
        if not traffic.timed:
            return
        floor = None
        if self.sublists:
            floor = min(self.least_start(sublist) for sublist in self.sublists)
        for other in self.records:
            floor = other.finish if floor is None else min(floor, other.finish)
        self.vtime = max(self.vtime + length, (floor or 0) << 7)

    def merges_needed(self):
        counts = self.counts()
        needed = 0
        index = 0
        while index < len(counts) - 1:
            if pair_is_owed(counts[index], counts[index + 1]):
                counts[index:index + 2] = [counts[index] + counts[index + 1]]
                needed += 1
                index = max(index - 1, 0)
            else:
                index += 1
        return needed


# ----------------------------------------------------------------------------
# Traffic from tags
# ----------------------------------------------------------------------------

# Flows with real weights and lengths, the winner being the first eligible
class TagTraffic:

    timed = True

    def __init__(self, seed, fill, recip_choice, length_choice, frames_choice,
                 new_flow_share=1.0):
        self.random = random.Random(seed)
        self.fill = fill
        self.filling = True
        self.recip_choice = recip_choice
        self.length_choice = length_choice
        self.frames_choice = frames_choice
        self.new_flow_share = new_flow_share
        self.idle = list(range(FLOW_IDS))
        self.random.shuffle(self.idle)
        self.active = set()

    def credits(self, model):
        if self.filling and model.flows_active >= self.fill:
            self.filling = False
            model.measure_from = model.slot
        return not self.filling

    def offer(self, model):
        take_new = (self.random.random() < self.new_flow_share or not self.active)
        if take_new and model.flows_active < model.flow_limit and self.idle:
            return (self.idle[-1], True)
        if self.active:
            return (self.random.choice(tuple(self.active)), False)
        return None

    def accept(self, model, request):
        flow, new_flow = request
        if new_flow:
            self.idle.pop()
            self.active.add(flow)
            model.recip[flow] = self.recip_choice(self.random)
            count = self.frames_choice(self.random)
            model.frames[flow].extend(self.length_choice(self.random) for _ in range(count))
        else:
            model.frames[flow].append(self.length_choice(self.random))

    def enqueue_entry(self, model, request):
        flow, new_flow = request
        if not new_flow:
            return None
        start = max(model.vtime >> 7, model.last_finish[flow])
        finish = start + tag_ceiling(model.frames[flow][0], model.recip[flow])
        return model.new_key(finish, flow, start)

    def granted_length(self, model, flow):
        return model.frames[flow].popleft()

    def head_status_empty(self, model, flow):
        if model.frames[flow]:
            return False
        self.active.discard(flow)
        self.idle.insert(self.random.randrange(len(self.idle) + 1), flow)
        return True

    def reinsertion_entry(self, model, record):
        flow = record.flow
        start = max(model.vtime >> 7, record.finish)
        finish = start + tag_ceiling(model.frames[flow][0], model.recip[flow])
        return model.new_key(finish, flow, start)

    def choose_winner(self, model):
        return model.eligible_winner()


# ----------------------------------------------------------------------------
# Adversarial traffic
# ----------------------------------------------------------------------------

# Sublist growth, square-sum growth and move of one insertion
def insertion_outcome(counts, index):
    count = counts[index]
    if count < ROW_ENTRIES:
        return 0, 2 * count + 1, False
    last = len(counts) - 1
    if index < last and counts[index + 1] < ROW_ENTRIES:
        return 0, 2 * counts[index + 1] + 1, True
    if index > 0 and counts[index - 1] < ROW_ENTRIES:
        return 0, 2 * counts[index - 1] + 1, True
    half = ROW_ENTRIES // 2
    return 1, half * half + (half + 1) ** 2 - ROW_ENTRIES ** 2, False


# Sublist growth, new owed pairs and square-sum growth of one delete
def delete_outcome(counts, index):
    count = counts[index]
    if count == 1:
        return -1, 0, -1
    neighbours = []
    if index > 0:
        neighbours.append(counts[index - 1])
    if index < len(counts) - 1:
        neighbours.append(counts[index + 1])
    owed = sum(1 for other in neighbours if other + count - 1 == ROW_ENTRIES)
    return 0, owed, -(2 * count - 1)


# Chooses every insertion position and every winner
class Adversary:

    timed = False

    def __init__(self, seed, goal, empty_share, fill):
        self.random = random.Random(seed)
        self.goal = goal
        self.empty_share = empty_share
        self.fill = fill
        self.filling = True
        self.merge_every_slot = goal == "starve_merge"
        self.free_flows = collections.deque(range(FLOW_IDS))

    def credits(self, model):
        if self.filling and model.flows_active >= self.fill:
            self.filling = False
            model.measure_from = model.slot
        return not self.filling

    def offer(self, model):
        if model.flows_active >= model.flow_limit or not self.free_flows:
            return None
        return (self.free_flows[0], True)

    def accept(self, model, request):
        self.free_flows.popleft()

    def granted_length(self, model, flow):
        return 0

    def head_status_empty(self, model, flow):
        near_limit = model.flows_active >= model.flow_limit - RECORDS
        if self.goal in ("rate", "starve", "starve_merge") and near_limit:
            self.free_flows.append(flow)
            return True
        if self.filling or self.random.random() < self.empty_share:
            self.free_flows.append(flow)
            return True
        return False

    # Finish tag that lands in the chosen sublist

    def finish_into(self, model, index):
        sublists = model.sublists
        if not sublists:
            return Fraction(1)
        sublist = sublists[index]
        entries = sublist.entries
        position = self.random.randrange(len(entries) + 1) if index == 0 else \
            self.random.randrange(1, len(entries) + 1)
        if position == 0:
            return entries[0][0] - 1
        low = entries[position - 1][0]
        if position < len(entries):
            high = entries[position][0]
        elif index + 1 < len(sublists):
            high = sublists[index + 1].entries[0][0]
        else:
            high = low + 2
        return (low + high) / 2

    def insertion_target(self, model):
        counts = model.counts()
        if not counts:
            return 0
        if self.goal == "random":
            return self.random.randrange(len(counts))
        if self.goal == "full_rows":
            full = [index for index in range(len(counts)) if counts[index] == ROW_ENTRIES]
            if full:
                return self.random.choice(full)
            return self.random.randrange(len(counts))
        best = None
        for index in range(len(counts)):
            grow, square, move = insertion_outcome(counts, index)
            if self.goal == "rate":
                score = (move, -grow, counts[index], self.random.random())
            else:
                score = (grow, square, self.random.random())
            if best is None or score > best[0]:
                best = (score, index)
        return best[1]

    # Full row whose neighbour has room, so that it needs two reads
    def blocked_target(self, model):
        counts = model.counts()
        choices = [index for index in range(len(counts))
                   if insertion_outcome(counts, index)[2]]
        if not choices:
            return None
        return choices[len(choices) // 2]

    # Row with room away from the queued enqueue targets
    def quiet_target(self, model):
        counts = model.counts()
        avoid = set()
        for entry, _ in model.enqueue_queue:
            target = model.target_of(entry)
            avoid.update((target - 1, target, target + 1))
        choices = [index for index in range(len(counts))
                   if counts[index] < ROW_ENTRIES and index not in avoid]
        if not choices:
            return self.insertion_target(model)
        return self.random.choice(choices)

    def enqueue_entry(self, model, request):
        flow, _ = request
        target = None
        if self.goal.startswith("starve"):
            target = self.blocked_target(model)
        if target is None:
            target = self.insertion_target(model)
        return model.new_key(self.finish_into(model, target), flow, 0)

    def reinsertion_entry(self, model, record):
        if self.goal.startswith("starve"):
            target = self.quiet_target(model)
        else:
            target = self.insertion_target(model)
        return model.new_key(self.finish_into(model, target), record.flow, 0)

    def choose_winner(self, model):
        counts = model.counts()
        if self.goal in ("random", "full_rows"):
            index = self.random.randrange(len(counts))
        elif self.goal.startswith("starve"):
            avoid = set()
            for entry, _ in model.enqueue_queue:
                target = model.target_of(entry)
                avoid.update((target - 1, target, target + 1))
            choices = [index for index in range(len(counts))
                       if index not in avoid and delete_outcome(counts, index)[:2] == (0, 0)]
            if self.merge_every_slot:
                owing = [index for index in range(len(counts))
                         if index not in avoid and delete_outcome(counts, index)[1] > 0]
                choices = owing or choices
            if not choices:
                choices = list(range(len(counts)))
            index = self.random.choice(choices)
        else:
            best = None
            for index in range(len(counts)):
                shrink, owed, square = delete_outcome(counts, index)
                if self.goal == "sublists":
                    score = (shrink, -owed, square, self.random.random())
                else:
                    score = (owed, shrink, -counts[index], self.random.random())
                if best is None or score > best[0]:
                    best = (score, index)
            index = best[1]
        entries = model.sublists[index].entries
        return entries[self.random.randrange(len(entries))]


def preload_alternating(model, sublists, small_first=False):
    flow = 0
    finish = Fraction(0)
    for index in range(sublists):
        size = ROW_ENTRIES if (index % 2 == 0) != small_first else 1
        entries = []
        for _ in range(size):
            finish += 16
            entries.append(model.new_key(finish, flow, 0))
            flow += 1
        model.sublists.append(Sublist(model.free_rows.pop(), entries))
    model.flows_active = flow
    model.note_sublists()
    return flow


# ----------------------------------------------------------------------------
# Exhaustive search on scaled rows
# ----------------------------------------------------------------------------

def scaled_insert(counts, index, added, capacity):
    counts = list(counts)
    if not counts:
        counts = [added]
        return counts
    counts[index] += added
    excess = counts[index] - capacity
    if excess <= 0:
        return counts
    last = len(counts) - 1
    if index < last and counts[index + 1] + excess <= capacity:
        counts[index] = capacity
        counts[index + 1] += excess
    elif index > 0 and counts[index - 1] + excess <= capacity:
        counts[index] = capacity
        counts[index - 1] += excess
    else:
        total = counts[index]
        counts[index:index + 1] = [total // 2, total - total // 2]
    return counts


# Full row that may split although a neighbour has room
def scaled_split_keeps_pairs(counts, index, capacity):
    if not counts or counts[index] < capacity:
        return False
    if index > 0 and counts[index - 1] + capacity // 2 <= capacity:
        return False
    if index < len(counts) - 1 and counts[index + 1] + capacity // 2 + 1 <= capacity:
        return False
    return True


def scaled_merge(counts, capacity):
    for index in range(len(counts) - 1):
        if counts[index] + counts[index + 1] <= capacity:
            counts = list(counts)
            counts[index:index + 2] = [counts[index] + counts[index + 1]]
            return counts, True
    return counts, False


# Any slot may insert one or two anywhere and delete anywhere, ports aside
def exhaustive(capacity, entries):
    flows = capacity // 2 * entries
    start = ()
    seen = {start}
    frontier = [start]
    peak = 0
    peak_owed = 0
    leftover = 0
    while frontier:
        following = []
        for state in frontier:
            merged, _ = scaled_merge(state, capacity)
            _, again = scaled_merge(merged, capacity)
            if again:
                leftover += 1
            stored = sum(merged)
            actions = [merged]
            for index in range(max(len(merged), 1)):
                for added in (1, 2):
                    if stored + added <= flows:
                        actions.append(scaled_insert(merged, index, added, capacity))
                if stored < flows and scaled_split_keeps_pairs(merged, index, capacity):
                    split = list(merged)
                    split[index:index + 1] = [capacity // 2, capacity // 2 + 1]
                    actions.append(split)
            for after in actions:
                peak = max(peak, len(after))
                deletes = [tuple(after)]
                for index in range(len(after)):
                    counts = list(after)
                    counts[index] -= 1
                    if counts[index] == 0:
                        del counts[index]
                    deletes.append(tuple(counts))
                for result in deletes:
                    if result in seen:
                        continue
                    seen.add(result)
                    owed = sum(1 for index in range(len(result) - 1)
                               if result[index] + result[index + 1] <= capacity)
                    peak_owed = max(peak_owed, owed)
                    following.append(result)
        frontier = following
    return {
        "capacity": capacity,
        "entries": entries,
        "flows": flows,
        "states": len(seen),
        "peak": peak,
        "bound": count_bound(flows, 0, capacity),
        "peak_owed_pairs": peak_owed,
        "leftover": leftover,
    }


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

def fixed(value):
    return lambda generator: value


def log_uniform(low, high):
    return lambda generator: int(round(low * (high / low) ** generator.random()))


def uniform(low, high):
    return lambda generator: generator.randint(low, high)


def case_three(seed, fill):
    return TagTraffic(seed, fill, fixed(64), fixed(1000), fixed(1))


def random_sustained(seed, fill):
    return TagTraffic(seed, fill, log_uniform(4, 4095), uniform(64, 9600), fixed(1))


def deep_flows(seed, fill):
    return TagTraffic(seed, fill, log_uniform(4, 4095), uniform(64, 9600),
                      uniform(1, 8), new_flow_share=0.5)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Fewest enqueues accepted in any 1,002 cycles (334 slots)
def worst_window(history, slots=334):
    if len(history) < slots:
        return None
    accepted = [1 if outcome == ACCEPTED else 0 for outcome in history]
    total = sum(accepted[:slots])
    worst = total
    for index in range(slots, len(accepted)):
        total += accepted[index] - accepted[index - slots]
        worst = min(worst, total)
    return worst


def run(model, traffic, slots):
    guard = 4 * model.flow_limit + 100
    while traffic.filling and model.slot < guard:
        model.step(traffic)
        traffic.credits(model)
    if traffic.filling:
        raise Failure("fill did not reach %d flows" % traffic.fill)
    for _ in range(slots):
        model.step(traffic)
    window = model.accept_history[model.measure_from:]
    grants = model.grant_history[model.measure_from:]
    cycles = CYCLES_PER_SLOT * len(window)
    return {
        "sublists":        model.peak_sublists,
        "owed_pairs":      model.peak_owed_pairs,
        "owed_merges":     model.peak_owed_merges,
        "rate":            1000.0 * window.count(ACCEPTED) / cycles,
        "held_queue":      window.count(HELD_BY_QUEUE),
        "held_limit":      window.count(HELD_BY_LIMIT),
        "offered_rate":    1000.0 / CYCLES_PER_SLOT * window.count(ACCEPTED)
                           / max(window.count(ACCEPTED) + window.count(HELD_BY_QUEUE), 1),
        "worst_window":    worst_window(window),
        "grant_rate":      1000.0 * sum(grants) / cycles,
        "merges":          model.merges,
        "two_read_merges": model.merges_two_reads,
        "moves":           model.moves,
        "splits":          model.splits,
        "refusals":        model.split_refusals,
        "bound_breaks":    model.bound_breaks,
        "reinsert_wait":   model.peak_reinsertions,
        "held_decisions":  model.held_decisions,
        "merge_waits":     model.merge_waits,
        "enqueue_wait":    model.peak_enqueue_wait,
        "slots":           model.slot,
    }


def adversary_run(entries, policy, seed, goal, empty_share, slots, fill=None, preload=None):
    model = RowModel(entries, policy)
    flow_limit = FLOWS_PER_ENTRY * entries
    if preload is None:
        traffic = Adversary(seed, goal, empty_share, fill or flow_limit)
        return run(model, traffic, slots)
    sublists, small_first = preload
    stored = preload_alternating(model, sublists, small_first)
    traffic = Adversary(seed, goal, empty_share, stored)
    traffic.free_flows = collections.deque(range(stored, FLOW_IDS))
    return run(model, traffic, slots)


def bound_runs(entries, policy, seeds, slots):
    flow_limit = FLOWS_PER_ENTRY * entries
    pairs = (flow_limit - RECORDS) // (ROW_ENTRIES + 1)
    widest = count_bound(flow_limit, 0)
    runs = []

    # Alternating 16 and 1
    for goal in ("full_rows", "sublists"):
        for empty_share, source in ((1.0, "new flows"), (0.0, "reinsertions")):
            for seed in range(seeds):
                result = adversary_run(entries, policy, 11 + seed, goal, empty_share, slots,
                                       preload=(2 * pairs, False))
                name = "16/1 x %d, %s, %s, seed %d" % (2 * pairs, goal, source, seed)
                runs.append((name, result))
        result = adversary_run(entries, policy, 17, goal, 0.0, slots, preload=(widest, True))
        runs.append(("1/16 x %d (at the bound), %s, reinsertions" % (widest, goal), result))

    # Greedy and random adversaries from empty
    for goal in ("sublists", "owed", "random"):
        for empty_share in (1.0, 0.5, 0.0):
            for seed in range(seeds):
                result = adversary_run(entries, policy, 300 + seed, goal, empty_share, slots)
                runs.append(("%s adversary, empty share %.1f, seed %d" % (goal, empty_share, seed),
                             result))
    return runs


def rate_runs(entries, policy, seeds, slots, adversary_slots):
    flow_limit = FLOWS_PER_ENTRY * entries
    required = []
    observed = []

    # Case 3: equal weights, one frame each
    for fill in (flow_limit // 2, flow_limit - 8, flow_limit):
        model = RowModel(entries, policy)
        required.append(("case 3, %d flows" % fill, run(model, case_three(1, fill), slots)))

    # Random weights and lengths, one frame each
    for seed in range(seeds):
        for fill in (flow_limit // 2, flow_limit - 8, flow_limit):
            model = RowModel(entries, policy)
            result = run(model, random_sustained(100 + seed, fill), slots)
            required.append(("random sustained, %d flows, seed %d" % (fill, seed), result))

    # Deep flows and new flows together
    for seed in range(seeds):
        model = RowModel(entries, policy)
        result = run(model, deep_flows(200 + seed, flow_limit // 2), slots)
        observed.append(("deep flows and new flows, seed %d" % seed, result))

    # Rate adversaries
    for goal in ("rate", "starve", "starve_merge"):
        for empty_share in (0.0, 0.5):
            for seed in range(seeds):
                result = adversary_run(entries, policy, 400 + seed, goal, empty_share,
                                       adversary_slots, fill=flow_limit // 2)
                observed.append(("%s adversary, empty share %.1f, seed %d"
                                 % (goal, empty_share, seed), result))
    return required, observed


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

COLUMNS = (
    ("sublists",        "sublists", "%8d"),
    ("owed_merges",     "owed",     "%5d"),
    ("merge_waits",     "m.wait",   "%6d"),
    ("two_read_merges", "2r.mrg",   "%6d"),
    ("rate",            "enq/kc",   "%7.1f"),
    ("worst_window",    "worst",    "%5s"),
    ("grant_rate",      "gnt/kc",   "%7.1f"),
    ("enqueue_wait",    "e.wait",   "%6d"),
    ("reinsert_wait",   "r.queue",  "%7d"),
    ("held_decisions",  "held",     "%5d"),
)


BOUND_COLUMNS = ("sublists", "owed_merges", "merge_waits", "two_read_merges",
                 "enqueue_wait", "reinsert_wait", "held_decisions")


def table(title, runs, keys=None):
    columns = [column for column in COLUMNS if keys is None or column[0] in keys]
    width = max(len(name) for name, _ in runs) + 2
    lines = [title, "-" * len(title)]
    lines.append("%-*s" % (width, "run") + " ".join(
        label.rjust(len(fmt % (0 if "s" not in fmt else ""))) for _, label, fmt in columns))
    for name, result in runs:
        cells = []
        for key, label, fmt in columns:
            value = result[key]
            cells.append(fmt % (value if value is not None else "-"))
        lines.append("%-*s" % (width, name) + " ".join(cells))
    return lines


def checks(entries, exhaustive_results, bound_results, required, observed):
    failures = []
    for result in exhaustive_results:
        tag = "scaled rows %d, %d entries" % (result["capacity"], result["entries"])
        if result["peak"] > result["bound"] or result["bound"] > result["entries"]:
            failures.append("%s: %d sublists against bound %d"
                            % (tag, result["peak"], result["bound"]))
        if result["leftover"]:
            failures.append("%s: one merge leaves owed pairs" % tag)
    for name, result in bound_results + required + observed:
        if result["sublists"] > entries or result["refusals"] or result["bound_breaks"]:
            failures.append("%s: %d sublists, %d split refusals, %d bound breaks" % (
                name, result["sublists"], result["refusals"], result["bound_breaks"]))
        if result["owed_merges"] > 1 or result["merge_waits"]:
            failures.append("%s: %d merges owed, %d slots with a merge left owed"
                            % (name, result["owed_merges"], result["merge_waits"]))
        if result["enqueue_wait"] > WAIT_LIMIT:
            failures.append("%s: an enqueue insertion waited %d slots"
                            % (name, result["enqueue_wait"]))
    for name, result in required:
        if result["rate"] < REQUIRED_RATE:
            failures.append("%s: %.1f enqueues per 1,000 cycles" % (name, result["rate"]))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Row unit sublist bound and enqueue rate")
    parser.add_argument("--entries", type=int, default=128)
    parser.add_argument("--policy", choices=sorted(POLICIES), default="revised")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--slots", type=int, default=6000)
    parser.add_argument("--output", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "build", "model"))
    arguments = parser.parse_args()
    if not 48 <= arguments.entries <= 128:
        parser.error("SUMMARY_ENTRIES is 48 to 128")
    policy = POLICIES[arguments.policy]
    entries = arguments.entries
    began = time.time()

    # Scaled rows, every reachable state
    exhaustive_results = [exhaustive(capacity, scaled)
                          for capacity, scaled in EXHAUSTIVE_CONFIGURATIONS]

    # Full size
    bound_results = bound_runs(entries, policy, arguments.seeds, arguments.slots)
    required, observed = rate_runs(entries, policy, arguments.seeds, arguments.slots,
                                   arguments.slots)
    failures = checks(entries, exhaustive_results, bound_results, required, observed)

    # Report
    flow_limit = FLOWS_PER_ENTRY * entries
    lines = ["SUMMARY_ENTRIES %d, %d flows, policy %s" % (entries, flow_limit, policy["name"]),
             "sublist bound 2*floor(%d/17)+1 = %d" % (flow_limit, count_bound(flow_limit, 0)), ""]
    title = "Scaled rows, every reachable state"
    lines += [title, "-" * len(title),
              "row   entries  flows   states  sublists  bound  owed pairs  owed after one merge"]
    for result in exhaustive_results:
        lines.append("%3d %9d %6d %8d %9d %6d %11d %21d" % (
            result["capacity"], result["entries"], result["flows"], result["states"],
            result["peak"], result["bound"], result["peak_owed_pairs"], result["leftover"]))
    lines.append("")
    lines += table("Sublist bound", bound_results, BOUND_COLUMNS) + [""]
    lines += table("Enqueue rate, required workloads", required) + [""]
    lines += table("Enqueue rate, other workloads and adversaries", observed) + [""]
    all_runs = bound_results + required + observed
    lines.append("worst sublists %d of %d, worst owed merges %d, two-read merges %d" % (
        max(result["sublists"] for _, result in all_runs), entries,
        max(result["owed_merges"] for _, result in all_runs),
        sum(result["two_read_merges"] for _, result in all_runs)))
    lines.append("least required-workload rate %.1f, least other rate %.1f per 1,000 cycles" % (
        min(result["rate"] for _, result in required),
        min(result["rate"] for _, result in observed)))
    lines.append("run time %.0f s" % (time.time() - began))
    lines += ["FAIL %s" % failure for failure in failures]
    lines.append("PASS" if not failures else "FAIL (%d)" % len(failures))

    os.makedirs(arguments.output, exist_ok=True)
    path = os.path.join(arguments.output, "row_model_%d_%s.txt" % (entries, policy["name"]))
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
