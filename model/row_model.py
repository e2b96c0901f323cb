# ----------------------------------------------------------------------------
# row_model.py
# Slot model of the row unit's sublist maintenance
# ----------------------------------------------------------------------------

import argparse
import bisect
import collections
import functools
import os
import random
import sys
import time
from fractions import Fraction

# ----------------------------------------------------------------------------
# Geometry and limits
# ----------------------------------------------------------------------------

ROW_ENTRIES      = 16
STORE_ROWS       = 128
RECORDS          = 4
RECORD_STORAGE   = 16
QUEUE_DEPTH      = 6
FULL_QUEUE       = 4
ENQUEUE_PATH     = 4
CYCLES_PER_SLOT  = 3
FLOWS_PER_ENTRY  = 8
FLOW_IDS         = 1024
# Rates per 1,000 cycles are met when they read 333.3 to one decimal
REQUIRED_RATE    = 333.25

# Queue head refusals before it goes first, and slots lost to merges
# before the decision is held
WAITED_AFTER     = 2
HOLD_AFTER       = 4

# A full row splits while more summary entries than this are free, and
# moves an entry first once fewer are
SPLIT_MARGIN     = 8

# Scaled rows (capacity, summary entries, flows) searched exhaustively
SCALED_CONFIGURATIONS = ((4, 5, 10), (4, 6, 12), (4, 9, 14), (6, 8, 17), (6, 8, 18),
                         (8, 8, 22), (8, 8, 24))

# Enqueue port outcome per slot
ACCEPTED         = 1
HELD_BY_QUEUE    = 2
HELD_BY_LIMIT    = 3

# Operation kinds and spills
NONE             = 0
INSERT           = 1
MERGE            = 2
SPILL_NONE       = 0
SPILL_NEXT       = 1
SPILL_PREVIOUS   = 2
SPILL_SPLIT      = 3

LOWEST_KEY       = (-1, 0, -1, 0)


def tag_ceiling(length, recip):
    return -(-length * recip // 512)


def pair_is_owed(left, right, capacity=ROW_ENTRIES):
    return left + right <= capacity


def count_bound(stored, owed, capacity=ROW_ENTRIES):
    return 2 * (stored // (capacity + 1)) + 1 + owed


def merges_needed(counts, capacity=ROW_ENTRIES):
    counts = list(counts)
    needed = 0
    index = 0
    while index < len(counts) - 1:
        if pair_is_owed(counts[index], counts[index + 1], capacity):
            counts[index:index + 2] = [counts[index] + counts[index + 1]]
            needed += 1
            index = max(index - 1, 0)
        else:
            index += 1
    return needed


def sparse_pairs(counts, capacity=ROW_ENTRIES):
    return sum(1 for index in range(len(counts) - 1)
               if pair_is_owed(counts[index], counts[index + 1], capacity))


# ----------------------------------------------------------------------------
# Sublist, operation and flow state
# ----------------------------------------------------------------------------

# An emptied sublist keeps its summary entry and its head until merged
class Sublist:
    __slots__ = ("row", "entries", "head", "least_start")

    def __init__(self, row, entries, head=LOWEST_KEY):
        self.row = row
        self.entries = entries
        self.head = entries[0] if entries else head
        self.least_start = None

    def count(self):
        return len(self.entries)

    def changed(self):
        if self.entries:
            self.head = self.entries[0]
        self.least_start = None


class Operation:
    __slots__ = ("kind", "a", "b", "x", "y", "y_same", "x_from_hs", "x_waited",
                 "spill", "full_spill", "full_spill_ok", "count_a")

    def __init__(self):
        self.kind = NONE
        self.a = None
        self.b = None
        self.x = None
        self.y = None
        self.y_same = False
        self.x_from_hs = False
        self.x_waited = False
        self.spill = SPILL_NONE
        self.full_spill = SPILL_NONE
        self.full_spill_ok = False
        self.count_a = 0

    def rows(self):
        return (self.a, self.b) if self.b is not None else (self.a,)


class Record:
    __slots__ = ("flow", "finish", "due", "reinsertion", "offered")

    def __init__(self, flow, finish, due):
        self.flow = flow
        self.finish = finish
        self.due = due
        self.reinsertion = None
        self.offered = None


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Row unit slot model
# ----------------------------------------------------------------------------

# An operation is planned in C0 and C1 of one slot against the summary as the
# last slot left it, and lands at the end of the next slot. The decision's
# delete lands at the end of its own slot.
class RowModel:

    def __init__(self, summary_entries, loop_delay=4):
        self.summary_entries = summary_entries
        self.flow_limit = FLOWS_PER_ENTRY * summary_entries
        self.loop_delay = loop_delay
        self.free_rows = list(range(STORE_ROWS - 1, -1, -1))
        self.sublists = [Sublist(self.free_rows.pop(), [])]
        self.back = None
        self.sequence = 0
        self.vtime = 0
        self.records = collections.deque()
        self.reinsertions = collections.deque()
        self.queue = collections.deque()
        self.enqueue_path = collections.deque()
        self.head_refusals = 0
        self.lost_refusals = 0
        self.flows_active = 0
        self.recip = [4095] * FLOW_IDS
        self.last_finish = [0] * FLOW_IDS
        self.frames = [collections.deque() for _ in range(FLOW_IDS)]
        self.slot = 0

        # Statistics
        self.peak_sublists = 1
        self.peak_sparse_pairs = 0
        self.peak_owed_merges = 0
        self.peak_reinsertions = 0
        self.peak_enqueue_wait = 0
        self.split_refusals = 0
        self.order_refusals = 0
        self.bound_breaks = 0
        self.order_breaks = 0
        self.ordered = True
        self.merges = 0
        self.merges_blocked = 0
        self.moves = 0
        self.splits = 0
        self.held_decisions = 0
        self.accept_history = []
        self.grant_history = []
        self.measure_from = 0

    # Stored structure views

    def counts(self):
        return [sublist.count() for sublist in self.sublists]

    def stored(self):
        return sum(len(sublist.entries) for sublist in self.sublists)

    def new_key(self, finish, flow, start):
        self.sequence += 1
        return (finish, self.sequence, flow, start)

    def target_of(self, entry):
        heads = [sublist.head for sublist in self.sublists]
        return max(bisect.bisect_right(heads, entry) - 1, 0)

    def sublist_of(self, entry):
        for sublist in self.sublists:
            if any(stored is entry for stored in sublist.entries):
                return sublist
        raise Failure("entry not stored")

    # The row unit places a flow after every flow of the row whose finish tag
    # is at or below its own, which is the sorted place in an ordered row.
    @staticmethod
    def place(entries, entry):
        entries.insert(sum(1 for stored in entries if stored <= entry), entry)

    def order_broken(self):
        previous = None
        for sublist in self.sublists:
            if not sublist.entries:
                continue
            if previous is not None and sublist.entries[0] < previous:
                return True
            if any(sublist.entries[index] > sublist.entries[index + 1]
                   for index in range(len(sublist.entries) - 1)):
                return True
            previous = sublist.entries[-1]
        return False

    # Operation still landing, as the plan sees it

    def overflows(self, operation):
        added = (operation.x is not None) + (operation.y is not None and operation.y_same)
        return operation.a.count() + added > ROW_ENTRIES

    def back_view(self):
        back = self.back
        plain = back is not None and back.kind == INSERT and (
            back.spill == SPILL_NONE or not self.overflows(back))
        added = {}
        if plain:
            added[id(back.a)] = (back.x is not None) + (back.y is not None and back.y_same)
            if back.y is not None and not back.y_same:
                added[id(back.b)] = added.get(id(back.b), 0) + 1
        blocks = back is not None and not plain
        return back, blocks, added

    def plan_view(self):
        back, blocks, added = self.back_view()

        def projected(sublist):
            return sublist.count() + added.get(id(sublist), 0)

        def conflict(sublist):
            return blocks and any(sublist is row for row in back.rows())

        def overlap(sublist):
            return back is not None and any(sublist is row for row in back.rows())

        return projected, conflict, overlap

    def full_spill(self, target, projected, conflict):
        sublists = self.sublists
        following = sublists[target + 1] if target + 1 < len(sublists) else None
        previous = sublists[target - 1] if target > 0 else None
        next_room = following is not None and projected(following) != ROW_ENTRIES
        prev_room = previous is not None and projected(previous) != ROW_ENTRIES
        back = self.back
        split_ok = len(sublists) < self.summary_entries and not (
            back is not None and back.kind == INSERT and back.spill == SPILL_SPLIT
            and len(sublists) >= self.summary_entries - 1)
        split_pairs = (previous is None or projected(previous) >= ROW_ENTRIES // 2 + 1) and \
                      (following is None or projected(following) >= ROW_ENTRIES // 2)
        spill, ok = SPILL_SPLIT, split_ok
        if len(sublists) < self.summary_entries - SPLIT_MARGIN:
            ok = True
        elif next_room and not conflict(following):
            spill, ok = SPILL_NEXT, True
        elif prev_room and not conflict(previous):
            spill, ok = SPILL_PREVIOUS, True
        elif next_room or prev_room:
            ok = split_ok and split_pairs
        return spill, ok and not conflict(sublists[target])

    # First pair of 16 flows or fewer in finish order, and the first that
    # shares no row with the operation still landing
    def first_sparse(self, overlap=None):
        sublists = self.sublists
        for index in range(len(sublists) - 1):
            if not pair_is_owed(sublists[index].count(), sublists[index + 1].count()):
                continue
            if overlap is None or not (overlap(sublists[index]) or overlap(sublists[index + 1])):
                return index
        return None

    # An insertion still landing was placed by the head its row had then, and
    # the delete of the slot between may have moved that head past it. A
    # later insertion at or after it whose search ends before that row waits.
    def order_hazard(self, key):
        back = self.back
        if back is None or back.kind != INSERT:
            return False
        heads = [sublist.head for sublist in self.sublists]
        landing = []
        if back.x is not None:
            landing.append((back.a, back.x))
        if back.y is not None:
            landing.append((back.a if back.y_same else back.b, back.y))
        for row, entry in landing:
            index = next(index for index, sublist in enumerate(self.sublists) if sublist is row)
            if index > 0 and entry <= key and not heads[index] <= key:
                self.order_refusals += 1
                return True
        return False

    # Plan, C0

    def plan(self):
        projected, conflict, overlap = self.plan_view()
        sublists = self.sublists
        front = Operation()

        merge_index = self.first_sparse(overlap)
        merge_ok = merge_index is not None
        if merge_index != self.first_sparse():
            self.merges_blocked += 1

        head = self.queue[0][0] if self.queue else None
        head_waited = head is not None and self.head_refusals >= WAITED_AFTER
        written = self.reinsertions and self.reinsertions[0].offered < self.slot
        front.x_from_hs = bool(written) and not head_waited
        front.x_waited = head_waited
        primary = self.reinsertions[0].reinsertion if front.x_from_hs else head
        self.head_seen = head is not None
        self.head_lost = head is not None and merge_ok

        if merge_ok:
            front.kind = MERGE
            front.a = sublists[merge_index]
            front.b = sublists[merge_index + 1]
            return front
        if primary is None:
            return front
        target = self.target_of(primary)
        sublist = sublists[target]
        count = projected(sublist)
        front.full_spill, front.full_spill_ok = self.full_spill(target, projected, conflict)
        hazard = self.order_hazard(primary)
        ok = not conflict(sublist) and not hazard
        spill = SPILL_NONE
        if count == ROW_ENTRIES:
            spill, ok = front.full_spill, front.full_spill_ok and not hazard
            if not ok and spill == SPILL_SPLIT and len(sublists) >= self.summary_entries - 1:
                self.split_refusals += 1
        if ok:
            front.kind = INSERT
            front.a = sublist
            front.x = primary
            front.spill = spill
            front.count_a = count
        return front

    # Secondary insertion, C1

    def serve_secondary(self, front, winner_sublist):
        projected, conflict, overlap = self.plan_view()
        sublists = self.sublists
        offered = self.reinsertions[0] if self.reinsertions and \
            self.reinsertions[0].offered <= self.slot else None
        from_hs = offered is not None and not front.x_from_hs and not front.x_waited and \
            (front.kind == NONE or len(self.queue) < 2)
        alone = front.kind == NONE and from_hs

        # After a primary reinsertion the next one goes ahead of a queue that
        # holds fewer than FULL_QUEUE insertions
        second = None
        if front.kind == INSERT and front.x_from_hs and len(self.reinsertions) > 1 and \
                self.reinsertions[1].offered <= self.slot and len(self.queue) < FULL_QUEUE:
            second = self.reinsertions[1]
        if from_hs:
            secondary = offered.reinsertion
        elif second is not None:
            secondary = second.reinsertion
        else:
            position = 0 if front.x_from_hs else 1
            secondary = self.queue[position][0] if len(self.queue) > position else None

        count_now = front.count_a - (front.kind == INSERT and winner_sublist is front.a)
        base_spill = front.spill if front.kind == INSERT and count_now == ROW_ENTRIES \
            else SPILL_NONE
        ok = (front.kind == INSERT or alone) and base_spill == SPILL_NONE and secondary is not None
        spills = False
        same = False
        target = None
        if ok:
            target = sublists[self.target_of(secondary)]
            same = front.kind == INSERT and target is front.a
            if same:
                if count_now == ROW_ENTRIES - 1:
                    ok = front.full_spill_ok
                    spills = True
                else:
                    ok = count_now <= ROW_ENTRIES - 2
            else:
                ok = projected(target) <= ROW_ENTRIES - 1 and not conflict(target)
            ok = ok and not self.order_hazard(secondary)
        spill = front.full_spill if ok and spills else base_spill

        # Rows written
        if front.kind == INSERT:
            front.spill = spill
            index = sublists.index(front.a)
            if spill == SPILL_NEXT:
                front.b = sublists[index + 1]
            elif spill == SPILL_PREVIOUS:
                front.b = sublists[index - 1]
            elif ok and not same:
                front.b = target
        if ok:
            front.y = secondary
            front.y_same = same
            if alone:
                front.kind = INSERT
                front.a = target
                front.b = target

        # Sources taken
        pops = 0
        if front.kind == INSERT and not alone:
            pops = (not front.x_from_hs) + (ok and not from_hs and second is None)
        for _ in range(pops):
            self.queue.popleft()
        if front.kind == INSERT and front.x_from_hs and not alone:
            self.take_reinsertion()
            if ok and second is not None:
                self.take_reinsertion()
        elif ok and from_hs:
            self.take_reinsertion()

        # Refusals of the queue head
        if pops:
            self.head_refusals = 0
            self.lost_refusals = 0
        else:
            if self.head_seen:
                self.head_refusals = min(self.head_refusals + 1, 3)
            if self.head_lost:
                self.lost_refusals = min(self.lost_refusals + 1, HOLD_AFTER)

    def take_reinsertion(self):
        record = self.reinsertions.popleft()
        self.records.remove(record)

    # Landing, end of C2

    def land(self, operation):
        sublists = self.sublists
        a = operation.a
        if operation.kind == MERGE:
            index = sublists.index(a)
            assert sublists[index + 1] is operation.b
            if operation.b.entries:
                a.entries.extend(operation.b.entries)
                a.changed()
            self.free_rows.append(operation.b.row)
            del sublists[index + 1]
            self.merges += 1
            return
        if operation.x is not None:
            self.place(a.entries, operation.x)
        if operation.y is not None and operation.y_same:
            self.place(a.entries, operation.y)
        if a.count() > ROW_ENTRIES:
            assert a.count() == ROW_ENTRIES + 1
            index = sublists.index(a)
            if operation.spill == SPILL_NEXT:
                assert sublists[index + 1] is operation.b
                operation.b.entries.insert(0, a.entries.pop())
                operation.b.changed()
                self.moves += 1
            elif operation.spill == SPILL_PREVIOUS:
                assert sublists[index - 1] is operation.b
                operation.b.entries.append(a.entries.pop(0))
                operation.b.changed()
                self.moves += 1
            else:
                assert operation.spill == SPILL_SPLIT
                assert len(sublists) < self.summary_entries
                half = ROW_ENTRIES // 2
                right = a.entries[half:]
                del a.entries[half:]
                sublists.insert(index + 1, Sublist(self.free_rows.pop(), right))
                self.splits += 1
        a.changed()
        if operation.y is not None and not operation.y_same:
            self.place(operation.b.entries, operation.y)
            operation.b.changed()
        for row in operation.rows():
            assert row.count() <= ROW_ENTRIES

    # Decision (first eligible in finish order)

    def least_start(self, sublist):
        if sublist.least_start is None:
            sublist.least_start = min(entry[3] for entry in sublist.entries)
        return sublist.least_start

    def eligible_winner(self):
        stored = [sublist for sublist in self.sublists if sublist.entries]
        stored_least = min(self.least_start(sublist) for sublist in stored)
        threshold = max(self.vtime >> 7, stored_least)
        for sublist in stored:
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
                record.offered = slot
                self.reinsertions.append(record)

        # Decision, C0
        unanswered = sum(1 for record in self.records if record.due > slot)
        enabled = len(self.records) < RECORD_STORAGE and unanswered < RECORDS and \
            self.stored() > 0 and traffic.credits(self)
        if enabled and self.queue and self.lost_refusals == HOLD_AFTER:
            enabled = False
            self.held_decisions += 1
        winner = traffic.choose_winner(self) if enabled else None
        winner_sublist = self.sublist_of(winner) if winner is not None else None

        # Plan, C0, and secondary insertion, C1
        front = self.plan()
        self.serve_secondary(front, winner_sublist)

        # Landing and delete, end of C2
        if self.back is not None and self.back.kind != NONE:
            self.land(self.back)
        if winner is not None:
            sublist = self.sublist_of(winner)
            sublist.entries.remove(winner)
            sublist.changed()
            self.grant(winner, traffic)
        self.back = front if front.kind != NONE else None

        # Sublist count against the bound
        counts = self.counts()
        owed = merges_needed(counts)
        self.peak_sublists = max(self.peak_sublists, len(counts))
        self.peak_sparse_pairs = max(self.peak_sparse_pairs, sparse_pairs(counts))
        self.peak_owed_merges = max(self.peak_owed_merges, owed)
        if len(counts) > count_bound(sum(counts), owed):
            self.bound_breaks += 1
        self.peak_reinsertions = max(self.peak_reinsertions, len(self.reinsertions))
        ordered = not self.order_broken()
        if self.ordered and not ordered:
            self.order_breaks += 1
        self.ordered = ordered

        # Enqueue path and insertion queue
        while self.enqueue_path and len(self.queue) < QUEUE_DEPTH:
            entry = traffic.enqueue_entry(self, self.enqueue_path.popleft())
            if entry is not None:
                self.queue.append((entry, slot))
        if self.queue:
            self.peak_enqueue_wait = max(self.peak_enqueue_wait, slot - self.queue[0][1])
        request = traffic.offer(self)
        outcome = HELD_BY_LIMIT
        if request is not None:
            flow, new_flow = request
            if len(self.enqueue_path) >= ENQUEUE_PATH:
                outcome = HELD_BY_QUEUE
            elif not new_flow or self.flows_active < self.flow_limit:
                if new_flow:
                    self.flows_active += 1
                traffic.accept(self, request)
                self.enqueue_path.append(request)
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
        stored = [sublist for sublist in self.sublists if sublist.entries]
        if stored:
            floor = min(self.least_start(sublist) for sublist in stored)
        for other in self.records:
            floor = other.finish if floor is None else min(floor, other.finish)
        self.vtime = max(self.vtime + length, (floor or 0) << 7)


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


# New sparse pairs and square-sum growth of one delete
def delete_outcome(counts, index):
    count = counts[index]
    neighbours = []
    if index > 0:
        neighbours.append(counts[index - 1])
    if index < len(counts) - 1:
        neighbours.append(counts[index + 1])
    owed = sum(1 for other in neighbours if other + count - 1 == ROW_ENTRIES)
    return owed, -(2 * count - 1)


# Chooses every insertion position and every winner
class Adversary:

    timed = False

    def __init__(self, seed, goal, empty_share, fill):
        self.random = random.Random(seed)
        self.goal = goal
        self.empty_share = empty_share
        self.fill = fill
        self.filling = True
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
        if self.goal in ("rate", "starve") and near_limit:
            self.free_flows.append(flow)
            return True
        if self.filling or self.random.random() < self.empty_share:
            self.free_flows.append(flow)
            return True
        return False

    # Finish tag that lands in the chosen sublist

    def finish_into(self, model, index):
        sublists = model.sublists
        sublist = sublists[index]
        entries = sublist.entries
        following = sublists[index + 1].head[0] if index + 1 < len(sublists) else None
        if not entries:
            low = sublist.head[0]
            if index == 0 and low < 0:
                low = following - 2 if following is not None else Fraction(1)
            high = following if following is not None else low + 2
            return (low + high) / 2 if following is not None else low + 1
        position = self.random.randrange(len(entries) + 1) if index == 0 else \
            self.random.randrange(1, len(entries) + 1)
        if position == 0:
            return entries[0][0] - 1
        low = entries[position - 1][0]
        if position < len(entries):
            high = entries[position][0]
        elif following is not None:
            high = following
        else:
            high = low + 2
        return (low + high) / 2

    def insertion_target(self, model):
        counts = model.counts()
        if self.goal == "random":
            return self.random.randrange(len(counts))
        if self.goal == "full_rows":
            full = [index for index in range(len(counts)) if counts[index] == ROW_ENTRIES]
            if full:
                return self.random.choice(full)
            return self.random.randrange(len(counts))
        if self.goal == "block":
            first = model.first_sparse()
            if first is not None and self.random.random() < 0.8:
                room = [index for index in (first, first + 1) if counts[index] < ROW_ENTRIES]
                if room:
                    return self.random.choice(room)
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

    # Full row whose neighbour has room, so that it moves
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
        avoid = self.queued_targets(model)
        choices = [index for index in range(len(counts))
                   if counts[index] < ROW_ENTRIES and index not in avoid]
        if not choices:
            return self.insertion_target(model)
        return self.random.choice(choices)

    def queued_targets(self, model):
        avoid = set()
        for entry, _ in model.queue:
            target = model.target_of(entry)
            avoid.update((target - 1, target, target + 1))
        return avoid

    def enqueue_entry(self, model, request):
        flow, _ = request
        target = None
        if self.goal == "starve":
            target = self.blocked_target(model)
        if target is None:
            target = self.insertion_target(model)
        return model.new_key(self.finish_into(model, target), flow, 0)

    def reinsertion_entry(self, model, record):
        if self.goal == "starve":
            target = self.quiet_target(model)
        else:
            target = self.insertion_target(model)
        return model.new_key(self.finish_into(model, target), record.flow, 0)

    def choose_winner(self, model):
        counts = model.counts()
        stored = [index for index in range(len(counts)) if counts[index]]
        if self.goal in ("random", "full_rows"):
            index = self.random.choice(stored)
        elif self.goal == "starve":
            avoid = self.queued_targets(model)
            choices = [index for index in stored
                       if index not in avoid and delete_outcome(counts, index)[0] == 0]
            index = self.random.choice(choices or stored)
        else:
            best = None
            for index in stored:
                owed, square = delete_outcome(counts, index)
                if self.goal == "sublists":
                    score = (-owed, square, self.random.random())
                else:
                    score = (owed, -counts[index], self.random.random())
                if best is None or score > best[0]:
                    best = (score, index)
            index = best[1]
        entries = model.sublists[index].entries
        return entries[self.random.randrange(len(entries))]


def preload_alternating(model, sublists, small_first=False):
    flow = 0
    finish = Fraction(0)
    model.free_rows.extend(sublist.row for sublist in model.sublists)
    model.sublists = []
    for index in range(sublists):
        size = ROW_ENTRIES if (index % 2 == 0) != small_first else 1
        entries = []
        for _ in range(size):
            finish += 16
            entries.append(model.new_key(finish, flow, 0))
            flow += 1
        model.sublists.append(Sublist(model.free_rows.pop(), entries))
    model.flows_active = flow
    model.peak_sublists = max(model.peak_sublists, len(model.sublists))
    return flow


# ----------------------------------------------------------------------------
# Exhaustive search on scaled rows
# ----------------------------------------------------------------------------

# The same plan and landing on counts alone, rows of a given capacity. The
# adversary chooses in each slot the winner's row, the primary and the
# secondary insertion's target, each or none, and never has a decision held
# or an insertion source missing. That is every choice the row unit allows
# and more, so the peaks found bound those of the row unit.
class ScaledRows:

    def __init__(self, capacity, entries, flows, split_margin=1):
        self.capacity = capacity
        self.entries = entries
        self.flows = flows
        self.split_margin = split_margin

    def back_view(self, counts, back):
        if back is None:
            return set(), {}, False
        kind, a, b, x, y, y_same, spill = back
        rows = {a} if b is None else {a, b}
        overflow = counts[a] + x + (y and y_same) > self.capacity
        plain = kind == INSERT and (spill == SPILL_NONE or not overflow)
        added = {}
        if plain:
            added[a] = x + (y and y_same)
            if y and not y_same:
                added[b] = added.get(b, 0) + 1
        return rows, added, not plain

    def full_spill(self, counts, back, target, projected, conflict):
        capacity = self.capacity
        last = len(counts) - 1
        next_room = target < last and projected(target + 1) != capacity
        prev_room = target > 0 and projected(target - 1) != capacity
        split_ok = len(counts) < self.entries and not (
            back is not None and back[0] == INSERT and back[6] == SPILL_SPLIT
            and len(counts) >= self.entries - 1)
        split_pairs = (target == 0 or projected(target - 1) >= capacity // 2 + 1) and \
                      (target == last or projected(target + 1) >= capacity // 2)
        spill, ok = SPILL_SPLIT, split_ok
        if len(counts) < self.entries - self.split_margin:
            ok = True
        elif next_room and not conflict(target + 1):
            spill, ok = SPILL_NEXT, True
        elif prev_room and not conflict(target - 1):
            spill, ok = SPILL_PREVIOUS, True
        elif next_room or prev_room:
            ok = split_ok and split_pairs
        return spill, ok and not conflict(target)

    def successors(self, state):
        counts, back = state
        capacity = self.capacity
        rows, added, blocks = self.back_view(counts, back)

        def projected(index):
            return counts[index] + added.get(index, 0)

        def conflict(index):
            return blocks and index in rows

        pending = 0 if back is None else back[3] + back[4]
        room = self.flows - sum(counts) - pending
        merge_index = None
        for index in range(len(counts) - 1):
            if counts[index] + counts[index + 1] <= capacity and index not in rows and \
                    index + 1 not in rows:
                merge_index = index
                break
        merge_ok = merge_index is not None

        fronts = []
        if merge_ok:
            fronts.append(((MERGE, merge_index, merge_index + 1, 0, 0, False, SPILL_NONE), None))
        else:
            fronts.append((None, None))
            for target in range(len(counts)):
                if room >= 1:
                    fronts.append((None, target))
                spill, spill_ok = self.full_spill(counts, back, target, projected, conflict)
                ok = not conflict(target)
                planned = SPILL_NONE
                if projected(target) == capacity:
                    planned, ok = spill, spill_ok
                if ok and room >= 1:
                    fronts.append(((INSERT, target, None, 1, 0, False, planned),
                                   (projected(target), spill, spill_ok)))

        winners = [None] + [index for index in range(len(counts)) if counts[index]]
        for front, detail in fronts:
            for winner in winners:
                for operation in self.secondaries(counts, back, front, detail, winner, room,
                                                  projected, conflict):
                    yield from self.land(counts, back, operation, winner)

    def secondaries(self, counts, back, front, detail, winner, room, projected, conflict):
        capacity = self.capacity
        if front is not None and front[0] == MERGE:
            yield front
            return
        if front is None and not isinstance(detail, int):
            yield None
            return
        if front is None:
            target = detail
            if projected(target) <= capacity - 1 and not conflict(target):
                yield (INSERT, target, target, 0, 1, False, SPILL_NONE)
            return
        kind, a, _, x, _, _, planned = front
        count_a, full_spill, full_ok = detail
        count_now = count_a - (winner == a)
        base = planned if count_now == capacity else SPILL_NONE

        def rows_of(spill):
            if spill == SPILL_NEXT:
                return a + 1
            if spill == SPILL_PREVIOUS:
                return a - 1
            return None

        yield (INSERT, a, rows_of(base), 1, 0, False, base)
        if base != SPILL_NONE or room < 2:
            return
        for target in range(len(counts)):
            if target == a:
                if count_now == capacity - 1:
                    if full_ok:
                        yield (INSERT, a, rows_of(full_spill), 1, 1, True, full_spill)
                elif count_now <= capacity - 2:
                    yield (INSERT, a, None, 1, 1, True, SPILL_NONE)
            elif projected(target) <= capacity - 1 and not conflict(target):
                yield (INSERT, a, target, 1, 1, False, SPILL_NONE)

    # Landing of the back operation, then the delete, then the front moves back
    def land(self, counts, back, front, winner):
        capacity = self.capacity
        counts = list(counts)
        places = [[index] for index in range(len(counts))]
        shift = None
        if back is not None:
            kind, a, b, x, y, y_same, spill = back
            if kind == MERGE:
                counts[a] += counts[b]
                del counts[b]
                places = [[index] if index <= a else [index - 1] for index in range(len(counts) + 1)]
                shift = (MERGE, a)
            else:
                counts[a] += x + (y and y_same)
                if counts[a] > capacity:
                    if spill == SPILL_NEXT:
                        counts[a] -= 1
                        counts[b] += 1
                        places[a] = [a, b]
                    elif spill == SPILL_PREVIOUS:
                        counts[a] -= 1
                        counts[b] += 1
                        places[a] = [a, b]
                    else:
                        half = capacity // 2
                        right = counts[a] - half
                        counts[a:a + 1] = [half, right]
                        places = [[index] if index < a else [index + 1] for index in range(len(counts) - 1)]
                        places[a] = [a, a + 1]
                        shift = (SPILL_SPLIT, a)
                if y and not y_same:
                    counts[b] += 1
        targets = [None] if winner is None else places[winner]
        for place in targets:
            after = list(counts)
            if place is not None:
                if after[place] == 0:
                    continue
                after[place] -= 1
            yield (tuple(after), self.moved(front, shift))

    @staticmethod
    def moved(front, shift):
        if front is None:
            return None
        if shift is None:
            return front
        kind, at = shift

        def adjust(index):
            if index is None or index <= at:
                return index
            return index + 1 if kind == SPILL_SPLIT else index - 1

        return (front[0], adjust(front[1]), adjust(front[2])) + front[3:]

    def search(self):
        start = ((0,), None)
        seen = {start}
        frontier = [start]
        peak = 1
        peak_owed = 0
        peak_sparse = 0
        breaks = 0
        peak_state = start
        while frontier:
            following = []
            for state in frontier:
                for result in self.successors(state):
                    if result in seen:
                        continue
                    seen.add(result)
                    counts = result[0]
                    owed = merges_needed(counts, self.capacity)
                    if len(counts) > peak:
                        peak, peak_state = len(counts), result
                    peak_owed = max(peak_owed, owed)
                    peak_sparse = max(peak_sparse, sparse_pairs(counts, self.capacity))
                    if len(counts) > count_bound(sum(counts), owed, self.capacity):
                        breaks += 1
                    following.append(result)
            frontier = following
        return {
            "capacity": self.capacity,
            "entries":  self.entries,
            "flows":    self.flows,
            "states":   len(seen),
            "peak":     peak,
            "bound":    count_bound(self.flows, 0, self.capacity),
            "owed":     peak_owed,
            "sparse":   peak_sparse,
            "breaks":   breaks,
            "example":  peak_state[0],
        }


# One choice of the adversary played on counts: the winner's row and the
# primary insertion's target, with no secondary insertion
def scaled_step(rows, state, winner, target):
    counts, back = state
    capacity = rows.capacity
    landing, added, blocks = rows.back_view(counts, back)

    def projected(index):
        return counts[index] + added.get(index, 0)

    def conflict(index):
        return blocks and index in landing

    pending = 0 if back is None else back[3] + back[4]
    room = rows.flows - sum(counts) - pending
    merge_index = next((index for index in range(len(counts) - 1)
                        if counts[index] + counts[index + 1] <= capacity and
                        index not in landing and index + 1 not in landing), None)
    merge_ok = merge_index is not None
    if merge_ok:
        front, detail = (MERGE, merge_index, merge_index + 1, 0, 0, False, SPILL_NONE), None
    elif target is None:
        front, detail = None, None
    else:
        spill, spill_ok = rows.full_spill(counts, back, target, projected, conflict)
        ok = not conflict(target)
        planned = SPILL_NONE
        if projected(target) == capacity:
            planned, ok = spill, spill_ok
        if not ok or room < 1:
            raise Failure("insertion into row %d refused" % target)
        front = (INSERT, target, None, 1, 0, False, planned)
        detail = (projected(target), spill, spill_ok)
    operation = next(rows.secondaries(counts, back, front, detail, winner, room,
                                      projected, conflict))
    after = next(rows.land(counts, back, operation, winner))
    return after, merge_index, merge_ok, front


# From 45 sublists alternating 1 and 16 (375 flows), the first row is filled
# from the second while each slot's insertion keeps the first sparse pair's
# merge waiting, then the second is refilled from the third and fourth, and
# the full first row splits beside the full second one.
def most_sublists_plan(slot):
    if slot <= 14:
        return 1, 0
    if slot == 15:
        return 1, 1
    if slot == 16:
        return 2, 1
    if slot <= 30:
        return 3, 1
    if slot == 31:
        return 3, 0
    return 3, None


def most_sublists_witness():
    rows = ScaledRows(ROW_ENTRIES, 48, FLOWS_PER_ENTRY * 48, SPLIT_MARGIN)
    state = (tuple([1, ROW_ENTRIES] * 22 + [1]), None)
    lines = ["slot  winner  insertion  merge      sublists  flows  owed  first rows"]
    peak = (len(state[0]), -sum(state[0]))
    for slot in range(33):
        winner, target = most_sublists_plan(slot)
        state, merge_index, merge_ok, front = scaled_step(rows, state, winner, target)
        counts = state[0]
        merge = "-" if merge_index is None else \
            ("%d planned" % merge_index if merge_ok else "%d waits" % merge_index)
        insertion = "-" if front is None or front[0] != INSERT else \
            "%d%s" % (front[1], " split" if front[6] == SPILL_SPLIT else "")
        lines.append("%4d %7d %10s  %-10s %8d %6d %5d  %s" % (
            slot, winner, insertion, merge, len(counts), sum(counts), merges_needed(counts),
            " ".join(str(count) for count in counts[:7])))
        peak = max(peak, (len(counts), -sum(counts)))
    return peak[0], -peak[1], lines


# The same sequence through the slot model with entries and tags. The first
# row holds flows that start after V, the second, third and fourth flows that
# are eligible, so the first eligible flow in finish order is the second row's
# head until it empties, then the third's and the fourth's. New flows of one
# frame, whose last finish tags lie after V, refill the first row and then the
# second, and every winner leaves the structure.
MOST_SUBLISTS_V = 1000


class MostSublists:

    timed = True
    lead = 5

    def __init__(self, free_flows):
        self.free_flows = collections.deque(free_flows)
        self.offered = 0
        self.filling = False
        self.plan = [(2002 + index, 2003 + index) for index in range(15)]
        self.plan += [(3000 + index, 5016 + index) for index in range(16)]
        self.plan.append((2500, 4000))

    def preload(self, model):
        model.free_rows.extend(sublist.row for sublist in model.sublists)
        model.sublists = []
        flow = 0
        eligible = MOST_SUBLISTS_V - 100
        rows = [[(2000, 2001)],
                [(eligible, 5000 + index) for index in range(16)],
                [(eligible, 5100)],
                [(eligible, 5200 + index) for index in range(16)]]
        finish = 6000
        for index in range(41):
            rows.append([(eligible, finish + place) for place in range(1 if index % 2 == 0 else 16)])
            finish += 16
        for tags in rows:
            entries = []
            for start, finish in tags:
                entries.append(model.new_key(finish, flow, start))
                flow += 1
            model.sublists.append(Sublist(model.free_rows.pop(), entries))
        model.flows_active = flow
        model.vtime = MOST_SUBLISTS_V << 7
        return flow

    def credits(self, model):
        return model.slot >= self.lead

    def offer(self, model):
        if self.offered >= len(self.plan) or model.slot < self.lead - 2:
            return None
        return (self.free_flows[0], True)

    # Reciprocal 512 makes the finish increment equal to the length in bytes
    def accept(self, model, request):
        flow = self.free_flows.popleft()
        start, finish = self.plan[self.offered]
        self.offered += 1
        model.last_finish[flow] = start
        model.recip[flow] = 512
        model.frames[flow].append(finish - start)

    def enqueue_entry(self, model, request):
        flow = request[0]
        start = max(model.vtime >> 7, model.last_finish[flow])
        finish = start + tag_ceiling(model.frames[flow][0], model.recip[flow])
        return model.new_key(finish, flow, start)

    def reinsertion_entry(self, model, record):
        raise Failure("no reinsertion in this sequence")

    def granted_length(self, model, flow):
        return model.frames[flow].popleft() if model.frames[flow] else 64

    def head_status_empty(self, model, flow):
        return True

    def choose_winner(self, model):
        return model.eligible_winner()


def most_sublists_played():
    model = RowModel(48)
    traffic = MostSublists(range(FLOW_IDS))
    stored = traffic.preload(model)
    traffic.free_flows = collections.deque(range(stored, FLOW_IDS))
    peak = (0, 0, 0)
    for _ in range(MostSublists.lead + 33):
        model.step(traffic)
        peak = max(peak, (len(model.sublists), model.slot - 1, model.flows_active))
    return peak


# Fewest flows in a row of sublists with no sparse pair that holds a sublist
# of at least row_least flows whose neighbours hold at least previous_least
# and next_least, or are absent
def least_flows(sublists, row_least, previous_least, next_least):
    @functools.lru_cache(maxsize=None)
    def least(index, previous, found, waiting):
        if index == sublists:
            return 0 if found or waiting else None
        best = None
        for count in range(ROW_ENTRIES + 1):
            if previous is not None and previous + count <= ROW_ENTRIES:
                continue
            rest = least(index + 1, count, found or (waiting and count >= next_least),
                         count >= row_least and (previous is None or previous >= previous_least))
            if rest is not None and (best is None or count + rest < best):
                best = count + rest
        return best

    return least(0, None, False, False)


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
        "sublists":       model.peak_sublists,
        "sparse_pairs":   model.peak_sparse_pairs,
        "owed_merges":    model.peak_owed_merges,
        "rate":           1000.0 * window.count(ACCEPTED) / cycles,
        "worst_window":   worst_window(window),
        "grant_rate":     1000.0 * sum(grants) / cycles,
        "merges":         model.merges,
        "merges_blocked": model.merges_blocked,
        "moves":          model.moves,
        "splits":         model.splits,
        "refusals":       model.split_refusals,
        "bound_breaks":   model.bound_breaks,
        "order_breaks":   model.order_breaks,
        "reinsert_wait":  model.peak_reinsertions,
        "held_decisions": model.held_decisions,
        "enqueue_wait":   model.peak_enqueue_wait,
        "slots":          model.slot,
    }


def adversary_run(entries, seed, goal, empty_share, slots, fill=None, preload=None):
    model = RowModel(entries)
    flow_limit = FLOWS_PER_ENTRY * entries
    if preload is None:
        traffic = Adversary(seed, goal, empty_share, fill or flow_limit)
        return run(model, traffic, slots)
    sublists, small_first = preload
    stored = preload_alternating(model, sublists, small_first)
    traffic = Adversary(seed, goal, empty_share, stored)
    traffic.free_flows = collections.deque(range(stored, FLOW_IDS))
    return run(model, traffic, slots)


def bound_runs(entries, seeds, slots):
    flow_limit = FLOWS_PER_ENTRY * entries
    pairs = (flow_limit - RECORDS) // (ROW_ENTRIES + 1)
    widest = count_bound(flow_limit, 0)
    runs = []

    # Alternating 16 and 1
    for goal in ("full_rows", "sublists", "block"):
        for empty_share, source in ((1.0, "new flows"), (0.0, "reinsertions")):
            for seed in range(seeds):
                result = adversary_run(entries, 11 + seed, goal, empty_share, slots,
                                       preload=(2 * pairs, False))
                name = "16/1 x %d, %s, %s, seed %d" % (2 * pairs, goal, source, seed)
                runs.append((name, result))
        result = adversary_run(entries, 17, goal, 0.0, slots, preload=(widest, True))
        runs.append(("1/16 x %d (at the bound), %s, reinsertions" % (widest, goal), result))

    # Greedy and random adversaries from empty
    for goal in ("sublists", "owed", "block", "random"):
        for empty_share in (1.0, 0.5, 0.0):
            for seed in range(seeds):
                result = adversary_run(entries, 300 + seed, goal, empty_share, slots)
                runs.append(("%s adversary, empty share %.1f, seed %d" % (goal, empty_share, seed),
                             result))
    return runs


def rate_runs(entries, seeds, slots):
    flow_limit = FLOWS_PER_ENTRY * entries
    required = []
    observed = []

    # Case 3: equal weights, one frame each
    for fill in (flow_limit // 2, flow_limit - 8, flow_limit):
        model = RowModel(entries)
        required.append(("case 3, %d flows" % fill, run(model, case_three(1, fill), slots)))

    # Random weights and lengths, one frame each
    for seed in range(seeds):
        for fill in (flow_limit // 2, flow_limit - 8, flow_limit):
            model = RowModel(entries)
            result = run(model, random_sustained(100 + seed, fill), slots)
            required.append(("random sustained, %d flows, seed %d" % (fill, seed), result))

    # Testbench workload run: 352 flows of one frame, lengths of 1 to 16,383
    # bytes, every weight reciprocal 4,095 as in that run, 64 and 4
    for recip in (4095, 64, 4):
        for seed in range(seeds):
            model = RowModel(entries)
            traffic = TagTraffic(500 + seed, flow_limit - 32, fixed(recip), uniform(1, 16383), fixed(1))
            required.append(("workload run, reciprocal %d, seed %d" % (recip, seed),
                             run(model, traffic, slots)))

    # Deep flows and new flows together
    for seed in range(seeds):
        model = RowModel(entries)
        result = run(model, deep_flows(200 + seed, flow_limit // 2), slots)
        required.append(("deep flows and new flows, seed %d" % seed, result))

    # Rate adversaries
    for goal in ("rate", "starve"):
        for empty_share in (0.0, 0.5):
            for seed in range(seeds):
                result = adversary_run(entries, 400 + seed, goal, empty_share, slots,
                                       fill=flow_limit // 2)
                observed.append(("%s adversary, empty share %.1f, seed %d"
                                 % (goal, empty_share, seed), result))
    return required, observed


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

COLUMNS = (
    ("sublists",       "sublists", "%8d"),
    ("sparse_pairs",   "sparse",   "%6d"),
    ("owed_merges",    "owed",     "%5d"),
    ("merges_blocked", "blocked",  "%7d"),
    ("splits",         "splits",   "%6d"),
    ("rate",           "enq/kc",   "%7.1f"),
    ("worst_window",   "worst",    "%5s"),
    ("grant_rate",     "gnt/kc",   "%7.1f"),
    ("enqueue_wait",   "e.wait",   "%6d"),
    ("reinsert_wait",  "r.queue",  "%7d"),
    ("held_decisions", "held",     "%5d"),
    ("order_breaks",   "order",    "%5d"),
)


BOUND_COLUMNS = ("sublists", "sparse_pairs", "owed_merges", "merges_blocked", "splits",
                 "enqueue_wait", "reinsert_wait", "held_decisions", "order_breaks")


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


def checks(entries, bound_results, required, observed):
    failures = []
    for name, result in bound_results + required + observed:
        if result["sublists"] > entries or result["bound_breaks"]:
            failures.append("%s: %d sublists, %d bound breaks" % (
                name, result["sublists"], result["bound_breaks"]))
    for name, result in required:
        if result["rate"] < REQUIRED_RATE or result["grant_rate"] < REQUIRED_RATE:
            failures.append("%s: %.1f enqueues and %.1f grants per 1,000 cycles"
                            % (name, result["rate"], result["grant_rate"]))
    return failures


def finish(lines, failures, began, path):
    lines.append("run time %.0f s" % (time.time() - began))
    lines += ["FAIL %s" % failure for failure in failures]
    lines.append("PASS" if not failures else "FAIL (%d)" % len(failures))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def scaled_report(output):
    began = time.time()
    lines = ["Scaled rows, every reachable state of the row unit as built", "",
             "row  entries  flows   states  sublists  bound  sparse pairs  owed merges  example"]
    failures = []
    for capacity, entries, flows in SCALED_CONFIGURATIONS:
        # Split first stops below the bound with no merge owed, as at full size
        # where it stops at 40 sublists against a bound of 45
        margin = max(1, entries - count_bound(flows, 0, capacity) + 1)
        result = ScaledRows(capacity, entries, flows, margin).search()
        lines.append("%3d %8d %6d %8d %9d %6d %13d %12d  %s" % (
            capacity, entries, flows, result["states"], result["peak"], result["bound"],
            result["sparse"], result["owed"], " ".join(str(count) for count in result["example"])))
        if result["peak"] > entries or result["breaks"]:
            failures.append("rows of %d, %d entries: %d sublists, %d states over the bound"
                            % (capacity, entries, result["peak"], result["breaks"]))
    lines.append("")
    sublists, flows, witness = most_sublists_witness()
    lines += ["Most sublists at 48 entries, one sequence on counts", ""] + witness
    lines += ["", "%d sublists with %d flows stored" % (sublists, flows)]
    played, slot, active = most_sublists_played()
    lines += ["%d sublists in slot %d of the slot model with entries and tags, %d flows active"
              % (played, slot, active), ""]
    if active > FLOWS_PER_ENTRY * 48:
        failures.append("the sequence with tags holds more than %d flows" % (FLOWS_PER_ENTRY * 48))

    # A split that would land beside 46 sublists needs 45 sublists with no
    # sparse pair and a row about to split, in one of two views
    lines += ["Fewest flows in 45 sublists with no sparse pair and a row that may split", ""]
    for title, least in (("full row, neighbours of 9 and 8 or more", (16, 9, 8)),
                         ("15 or more, neighbours of 8 and 7 or more", (15, 8, 7))):
        flows_needed = least_flows(45, *least)
        lines.append("%-44s %d" % (title, flows_needed))
        if flows_needed <= FLOWS_PER_ENTRY * 48:
            failures.append("45 sublists with a row that may split fit in %d flows" % flows_needed)
    lines.append("")
    if flows > FLOWS_PER_ENTRY * 48:
        failures.append("the sequence holds more than %d flows" % (FLOWS_PER_ENTRY * 48))
    return finish(lines, failures, began, os.path.join(output, "row_model_scaled.txt"))


def main():
    parser = argparse.ArgumentParser(description="Row unit sublist bound and rates")
    parser.add_argument("--entries", type=int, default=128)
    parser.add_argument("--scaled", action="store_true", help="search the scaled rows only")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--slots", type=int, default=6000)
    parser.add_argument("--output", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "build", "model"))
    arguments = parser.parse_args()
    if arguments.scaled:
        return scaled_report(arguments.output)
    if not 48 <= arguments.entries <= 128:
        parser.error("SUMMARY_ENTRIES is 48 to 128")
    entries = arguments.entries
    began = time.time()

    bound_results = bound_runs(entries, arguments.seeds, arguments.slots)
    required, observed = rate_runs(entries, arguments.seeds, arguments.slots)
    failures = checks(entries, bound_results, required, observed)

    flow_limit = FLOWS_PER_ENTRY * entries
    lines = ["SUMMARY_ENTRIES %d, %d flows, row unit as built" % (entries, flow_limit),
             "bound with no merge owed 2*floor(%d/17)+1 = %d" % (flow_limit, count_bound(flow_limit, 0)),
             ""]
    lines += table("Sublist bound", bound_results, BOUND_COLUMNS) + [""]
    lines += table("Rates, required workloads", required) + [""]
    lines += table("Rates, other workloads and adversaries", observed) + [""]
    all_runs = bound_results + required + observed
    lines.append("most sublists %d of %d, most sparse pairs %d, most owed merges %d" % (
        max(result["sublists"] for _, result in all_runs), entries,
        max(result["sparse_pairs"] for _, result in all_runs),
        max(result["owed_merges"] for _, result in all_runs)))
    lines.append("least required-workload rates %.1f enqueues, %.1f grants per 1,000 cycles" % (
        min(result["rate"] for _, result in required),
        min(result["grant_rate"] for _, result in required)))
    lines.append("least other rates %.1f enqueues, %.1f grants per 1,000 cycles" % (
        min(result["rate"] for _, result in observed),
        min(result["grant_rate"] for _, result in observed)))
    lines.append("order breaks %d" % sum(result["order_breaks"] for _, result in all_runs))
    return finish(lines, failures, began, os.path.join(arguments.output, "row_model_%d.txt" % entries))


if __name__ == "__main__":
    sys.exit(main())
