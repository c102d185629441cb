#!/usr/bin/env python3
import argparse
import sys

import numpy as np

LANES = 8
SECTIONS = 4
BANKS = 8
KEY_QUEUE_DEPTH = 8
RING_DEPTH = 32

# LOOP LATENCIES IN CYCLES
ISSUE_TO_MATCH = 4      # issue decision to first matching cycle of the entry
GRANT_TO_RETIRE = 6     # matching cycle to retire cycle
CREDIT_TO_ROW = 3       # lane_credit decision to the row in the lane input register

FIFO_SLOTS = 16         # per lane and bank, above the largest queue depth
ROW_WINDOW = 64         # per lane, above the ring depth

# Every size is a power of two, so queue, cell and row indices are packed
# bit fields (replica, section 2 bits, lane 3 bits, bank 3 bits, slot 4 bits).
NONE = -64              # no request or grant, negative after any bank offset

# Packs eight 0/1 bytes of a little-endian word into one byte.
PACK_MULTIPLIER = np.uint64(sum(1 << (56 - 7 * byte) for byte in range(8)))


def pack_bits(flags):
    words = np.ascontiguousarray(flags).view(np.uint64)[..., 0]
    return ((words * PACK_MULTIPLIER) >> np.uint64(56)).astype(np.int64)


def round_robin_table(width):
    """table[pointer, mask] is the first set bit of mask at or after pointer, else NONE."""
    table = np.full((width, 1 << width), NONE, dtype=np.int64)
    for pointer in range(width):
        for mask in range(1, 1 << width):
            for step in range(width):
                candidate = (pointer + step) % width
                if (mask >> candidate) & 1:
                    table[pointer, mask] = candidate
                    break
    return table


class Unit:
    def __init__(self, depth, ports, replicas, seed, pointer="own"):
        self.depth = depth
        self.pointer = pointer
        self.ports = ports
        self.replicas = replicas
        self.rng = np.random.default_rng(seed)
        self.port_banks = BANKS // ports
        self.port_table = round_robin_table(self.port_banks).ravel()
        self.bank_table = round_robin_table(LANES).ravel()
        self.port_of_bank = np.arange(BANKS) // self.port_banks
        self.port_base = np.arange(ports) * self.port_banks
        cells = replicas * SECTIONS * LANES * BANKS

        # SECTION QUEUES, ONE FIFO PER LANE AND BANK
        self.fifo_window = np.zeros(cells * FIFO_SLOTS, dtype=np.uint8)
        self.fifo_head = np.zeros(cells, dtype=np.int64)  # slot of the oldest entry
        self.fifo_count = np.zeros((replicas, SECTIONS, LANES, BANKS), dtype=np.int8)
        self.in_flight_bank = np.full((ISSUE_TO_MATCH, replicas, SECTIONS, LANES), -1,
                                      dtype=np.int64)
        self.in_flight_row = np.zeros((ISSUE_TO_MATCH, replicas, LANES), dtype=np.int64)

        # MATCHING POINTERS
        self.request_pointer = np.zeros((replicas, SECTIONS, LANES, ports), dtype=np.int64)
        self.grant_pointer = np.zeros((replicas, SECTIONS, BANKS), dtype=np.int64)

        # TOP
        self.section_credit = np.full((replicas, SECTIONS, LANES), depth, dtype=np.int64)
        self.returned_credit = np.zeros((replicas, SECTIONS, LANES), dtype=np.int64)
        self.key_queue = np.zeros((replicas, LANES), dtype=np.int64)
        self.ring = np.zeros((replicas, LANES), dtype=np.int64)
        self.outstanding = np.zeros((replicas, LANES), dtype=np.int64)
        self.arriving = np.zeros((CREDIT_TO_ROW, replicas, LANES), dtype=np.int64)
        self.issued = np.zeros((replicas, LANES), dtype=np.int64)
        self.retired = np.zeros((replicas, LANES), dtype=np.int64)
        self.grants_left = np.zeros(replicas * LANES * ROW_WINDOW, dtype=np.int64)
        self.retire_cycle = np.zeros(replicas * LANES * ROW_WINDOW, dtype=np.int64)
        self.row_base = (np.arange(replicas * LANES) * ROW_WINDOW).reshape(replicas, LANES)
        self.cycle = 0

    def step(self):
        cycle = self.cycle
        replicas = self.replicas

        # ENTRIES REACHING THE LANE QUEUES
        slot = cycle % ISSUE_TO_MATCH
        banks = self.in_flight_bank[slot].ravel()
        queue = np.flatnonzero(banks >= 0)
        cell = (queue << 3) | banks[queue]
        count = self.fifo_count.ravel()
        tail = (self.fifo_head[cell] + count[cell]) & (FIFO_SLOTS - 1)
        rows = self.in_flight_row[slot].ravel()
        self.fifo_window[(cell << 4) | tail] = rows[((queue >> 5) << 3) | (queue & 7)]
        count[cell] += 1

        # PORT REQUESTS
        holding = pack_bits(self.fifo_count > 0)
        if self.ports == 1:
            masks = holding[..., None]
        else:
            masks = np.stack((holding & 15, holding >> 4), axis=-1)
        requested = self.port_table[self.request_pointer * (1 << self.port_banks) + masks]
        requested_bank = requested + self.port_base

        # BANK ARBITERS
        by_bank = requested_bank.transpose(0, 1, 3, 2)[:, :, self.port_of_bank, :]
        lane_masks = pack_bits(by_bank == np.arange(BANKS)[:, None])
        granted_lane = self.bank_table[self.grant_pointer * (1 << LANES) + lane_masks]
        if self.pointer == "own":
            advance = granted_lane == self.grant_pointer
        else:
            advance = granted_lane >= 0
        self.grant_pointer = np.where(advance, (granted_lane + 1) & 7, self.grant_pointer)
        lane_of_port = np.take_along_axis(
            granted_lane.reshape(replicas * SECTIONS, BANKS),
            np.maximum(requested_bank, 0).reshape(replicas * SECTIONS, LANES * self.ports),
            axis=1).reshape(replicas, SECTIONS, LANES, self.ports)
        port_granted = (requested_bank >= 0) & (lane_of_port == np.arange(LANES)[:, None])

        # DEQUEUE, OLDEST ENTRY OF THE BANK
        port = np.flatnonzero(port_granted)
        queue = port >> (self.ports - 1)
        cell = (queue << 3) | requested_bank.ravel()[port]
        head = self.fifo_head[cell]
        row_window = self.fifo_window[(cell << 4) | head]
        self.fifo_head[cell] = (head + 1) & (FIFO_SLOTS - 1)
        count[cell] -= 1
        window = (((queue >> 5) << 3) | (queue & 7)) * ROW_WINDOW + row_window
        np.subtract.at(self.grants_left, window, 1)
        self.retire_cycle[window] = cycle + GRANT_TO_RETIRE
        self.request_pointer = np.where(port_granted,
                                        (requested + 1) & (self.port_banks - 1),
                                        self.request_pointer)
        section_returns = port_granted.sum(-1)

        # RETIRE, IN ORDER, ONE ROW PER LANE
        head_row = self.row_base + (self.retired & (ROW_WINDOW - 1))
        retire = ((self.retired < self.issued)
                  & (self.grants_left[head_row] == 0)
                  & (self.retire_cycle[head_row] <= cycle)).astype(np.int64)

        # ISSUE ON SECTION CREDIT
        arrived = self.arriving[cycle % CREDIT_TO_ROW]
        waiting = self.key_queue + arrived
        credit = self.section_credit + self.returned_credit
        issue = ((waiting > 0) & (credit.min(axis=1) > 0)).astype(np.int64)
        self.section_credit = credit - issue[:, None, :]
        self.returned_credit = section_returns
        new_banks = self.rng.integers(0, BANKS, size=(replicas, SECTIONS, LANES))
        self.in_flight_bank[slot] = np.where(issue[:, None, :] > 0, new_banks, -1)
        self.in_flight_row[slot] = self.issued & (ROW_WINDOW - 1)
        issued_rows = (self.row_base + self.in_flight_row[slot])[issue > 0]
        self.grants_left[issued_rows] = SECTIONS
        self.issued = self.issued + issue

        # LANE CREDIT TO THE SENDER
        lane_credit = ((KEY_QUEUE_DEPTH - self.key_queue - self.outstanding >= 1)
                       & (RING_DEPTH - self.ring - self.outstanding >= 1)).astype(np.int64)

        # TOP STATE AT THE END OF THE CYCLE
        self.key_queue = waiting - issue
        self.ring = self.ring + arrived - retire
        self.retired = self.retired + retire
        self.outstanding = self.outstanding + lane_credit - arrived
        self.arriving[cycle % CREDIT_TO_ROW] = lane_credit
        self.cycle = cycle + 1
        return issue

    def check(self):
        queued = self.fifo_count.astype(np.int64).sum(-1)
        pipeline = (self.in_flight_bank >= 0).sum(0)
        balance = queued + pipeline + self.section_credit + self.returned_credit
        faults = [
            ("key queue overflow", (self.key_queue > KEY_QUEUE_DEPTH).any()),
            ("ring overflow", (self.ring > RING_DEPTH).any()),
            ("lane queue overflow", (queued > self.depth).any()),
            ("section credits lost or made", (balance != self.depth).any()),
        ]
        for message, failed in faults:
            if failed:
                raise RuntimeError("cycle %d: %s" % (self.cycle, message))


def run(depth, ports, replicas, warmup, cycles, seed, pointer="own"):
    unit = Unit(depth, ports, replicas, seed, pointer)
    for _ in range(warmup):
        unit.step()
    rows = np.zeros(replicas, dtype=np.int64)
    for cycle in range(cycles):
        rows += unit.step().sum(axis=1)
        if cycle % 512 == 0:
            unit.check()
    unit.check()
    rates = rows / cycles
    return rates.mean(), rates.std(ddof=1) / np.sqrt(replicas)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", default="4-12")
    parser.add_argument("--replicas", type=int, default=160)
    parser.add_argument("--warmup", type=int, default=200)
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    # own: the grant pointer advances only when its own lane is granted (the frozen arbiter);
    # granted: it moves past whichever lane is granted (the arbiter after the ECO)
    parser.add_argument("--pointer", choices=("own", "granted"), default="own")
    arguments = parser.parse_args()

    low, _, high = arguments.depths.partition("-")
    depths = range(int(low), int(high or low) + 1)
    if not depths or depths[0] < 1 or depths[-1] >= FIFO_SLOTS:
        parser.error("depths must lie within 1 to %d" % (FIFO_SLOTS - 1))
    print("Cycle model of the lane queues, %d runs of %d cycles after %d warm-up cycles, seed %d, "
          "grant pointer %s" % (arguments.replicas, arguments.cycles, arguments.warmup, arguments.seed,
                                arguments.pointer))
    print()
    print("================  ==============  ==============")
    print("LANE_QUEUE_DEPTH  keys per cycle  standard error")
    print("================  ==============  ==============")
    for depth in depths:
        rate, error = run(depth, 2, arguments.replicas, arguments.warmup, arguments.cycles,
                          arguments.seed + depth, arguments.pointer)
        print("%16d  %14.2f  %14.3f" % (depth, rate, error))
        sys.stdout.flush()
    print("================  ==============  ==============")
    print()
    rate, error = run(8, 1, arguments.replicas, arguments.warmup, arguments.cycles,
                      arguments.seed + 100, arguments.pointer)
    print("One dispatch port per lane, LANE_QUEUE_DEPTH 8: %.2f keys per cycle "
          "(standard error %.3f)" % (rate, error))


if __name__ == "__main__":
    main()
