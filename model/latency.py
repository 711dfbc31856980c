#!/usr/bin/env python3
# =============================================================================
# latency.py
# First-result waits of the report engine, one and two lanes
# =============================================================================

import sys

import xpi_model as xm

SAMPLE   = ((64, 64), (64, -64))
GAP      = 10
LIMIT    = 80000
DEADLINE = 1280

# Stream starts after the sweep, at every offset of the turn's 257-cycle step
PHASES = range(0, 257)


def settle(top):
    """Reset, then idle edges through the sweep. Returns the first free edge."""
    idle = [None] * xm.PARTITIONS
    for _ in range(4):
        top.clock(idle, rst_n=0)
    while top.active_edges < xm.SWEEP_WORDS:
        top.clock(idle)
    return top.edge


def pair_waits(lanes, phase, first_slot=0):
    """Two carriers GAP slots apart on every stream, slots repeating every 256 cycles."""
    top = xm.Top(lanes)
    start = settle(top) + phase
    slots = (first_slot, first_slot + GAP)
    while top.edge < start:
        top.clock([None] * xm.PARTITIONS)
    carriers = [p * xm.SLOTS + slot for p in range(xm.PARTITIONS) for slot in slots]
    presented = {}
    while top.edge < start + LIMIT:
        slot = (top.edge - start) % xm.SLOTS
        if slot in slots:
            for p in range(xm.PARTITIONS):
                presented.setdefault(p * xm.SLOTS + slot, top.edge)
            top.clock([(slot,) + SAMPLE + (0,)] * xm.PARTITIONS)
        else:
            top.clock([None] * xm.PARTITIONS)
        if all(carrier in top.first_valid for carrier in carriers):
            break
    waits = {carrier: top.first_valid.get(carrier, top.edge) - presented[carrier]
             for carrier in carriers}
    later = [waits[p * xm.SLOTS + slots[1]] for p in range(xm.PARTITIONS)]
    earlier = [waits[p * xm.SLOTS + slots[0]] for p in range(xm.PARTITIONS)]
    missing = sum(1 for carrier in carriers if carrier not in top.first_valid)
    return max(later), max(earlier), missing


def ordered_slots(lanes, phase):
    """Every stream valid every cycle with slot = cycle mod 256, from the first take."""
    top = xm.Top(lanes)
    start = settle(top) + phase
    while top.edge < start:
        top.clock([None] * xm.PARTITIONS)
    while top.edge < start + 6 * xm.SLOTS * xm.PARTITIONS:
        slot = (top.edge - start) % xm.SLOTS
        top.clock([(slot,) + SAMPLE + (0,)] * xm.PARTITIONS)
    first_take = top.take_edges[0]
    waits = [top.first_valid.get(carrier, top.edge) - first_take
             for carrier in range(xm.PARTITIONS * xm.SLOTS)]
    missing = xm.PARTITIONS * xm.SLOTS - len(top.first_valid)
    return max(waits), sum(1 for wait in waits if wait > DEADLINE), missing


def main():
    for lanes in (1, 2):
        pairs = [pair_waits(lanes, phase) for phase in PHASES]
        for index, carrier in ((0, "later"), (1, "earlier")):
            waits = [pair[index] for pair in pairs]
            longest = max(waits)
            print("lanes %d, two carriers %d slots apart on each stream, phases %d to %d: "
                  "the %s carrier's first result %d to %d cycles after its first symbol "
                  "(longest at phase %s)"
                  % (lanes, GAP, PHASES[0], PHASES[-1], carrier, min(waits), longest,
                     ", ".join(str(phase) for phase, wait in zip(PHASES, waits)
                               if wait == longest)))
        print("lanes %d, two carriers %d slots apart: %d carriers unserved after %d cycles"
              % (lanes, GAP, sum(pair[2] for pair in pairs), LIMIT))
        ordered = [ordered_slots(lanes, phase) for phase in PHASES]
        print("lanes %d, every slot in order, phases %d to %d: every result valid %d to %d "
              "cycles after the first take, at most %d of 1024 carriers later than %d, "
              "%d never served"
              % (lanes, PHASES[0], PHASES[-1], min(last for last, _, _ in ordered),
                 max(last for last, _, _ in ordered), max(late for _, late, _ in ordered),
                 DEADLINE, max(missing for _, _, missing in ordered)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
