import argparse
import os
import random
import sys

from program import COMMAND_WINDOW_CYCLES, Program, check_file
from tcb_model import (
    OP_READ, OP_READ_CLEAR, OP_WRITE, REFRESH_SLOTS, TABLE_BAMAP, TABLE_CONTROL, TABLE_COUNTER,
    TABLE_METER, TABLE_PROFILE, TABLE_REWRITE, TABLE_TEMPLATE_HIGH, TABLE_TEMPLATE_LOW,
    pack_bamap, pack_meter, pack_profile, pack_rate, pack_rewrite, pack_rule,
    pack_template_half,
)

COMMAND = "python3 model/cases.py --out tests/cases"

INVALID_RULE = pack_rule(valid=0)
NO_RULES = pack_template_half([INVALID_RULE] * 4)
FULL = 4095


def meter_word(cir, pir, cbs=FULL, pbs=FULL, tc=0, tp=0, last=0):
    return pack_meter(pack_rate(*cir), pack_rate(*pir), cbs, pbs, tc, tp, last)


def enable(program):
    program.write(TABLE_CONTROL, 0, 1)


def settle(program, margin=200):
    """Deadline for the table commands above, before any descriptor uses them."""
    return program.at(program.estimate + margin)


def gap_command(program, table, op, index, value, gap_slot, fill, replace=False):
    """Start a command under full traffic so that it takes exactly gap_slot.

    Every slot from before the command's start to gap_slot - 1 carries a descriptor, so
    the first free slot after the crossing window is gap_slot. The caller makes sure the
    interval's refresh is done and gap_slot carries no descriptor.
    """
    program.stage(table, index, value, reads_only=op != OP_WRITE)
    start = 2 * gap_slot - COMMAND_WINDOW_CYCLES
    if start < program.estimate:
        raise ValueError(f"{program.name}: gap slot {gap_slot} leaves no time to stage the command")
    program.at(start)
    program.go(table, op, replace)
    for slot in range(start // 2 - 1, gap_slot):
        if slot not in program.slots_used:
            fill(slot)
    program.wait(until=2 * gap_slot)


# classification, pre-color, EF and rewrite

def case_classify(seed):
    program = Program("classify")
    rng = random.Random(seed)
    program.at(400)

    aware, blind, high = 3, 4, 300
    program.write(TABLE_PROFILE, aware, pack_profile(5, 2, 0, spare=0x155))
    program.write(TABLE_PROFILE, blind, pack_profile(5, 2, 1))
    program.write(TABLE_PROFILE, high | 0x600, pack_profile(63, 1, 0, spare=0x7FFFFF))

    low_rules = [
        pack_rule(dscp_value=10, dscp_mask=0x3F, protocol=17, protocol_any=0, port_select=0,
                  port_low=1000, port_high=1999, rule_class=1),
        pack_rule(valid=0, rule_class=3),
        pack_rule(dscp_value=0x28, dscp_mask=0x38, port_select=1, port_low=80, port_high=80,
                  rule_class=3),
        pack_rule(dscp_mask=0, protocol=6, protocol_any=0, port_select=1, port_low=5000,
                  port_high=6000, rule_class=0, spare=0x55),
    ]
    high_rules = [
        pack_rule(port_select=0, port_low=7000, port_high=7000, rule_class=1),
        pack_rule(dscp_value=0, dscp_mask=0x01, port_select=1, rule_class=3),
        pack_rule(protocol=1, protocol_any=0, rule_class=0),
        pack_rule(port_low=0, port_high=0xFFFF, rule_class=1),
    ]
    program.write(TABLE_TEMPLATE_LOW, 5, pack_template_half(low_rules))
    program.write(TABLE_TEMPLATE_HIGH, 5, pack_template_half(high_rules))
    program.write(TABLE_TEMPLATE_LOW, 63, NO_RULES)
    program.write(TABLE_TEMPLATE_HIGH, 63, pack_template_half(
        [INVALID_RULE, INVALID_RULE, INVALID_RULE,
         pack_rule(dscp_value=46, dscp_mask=0x3F, rule_class=2)]))

    dscps = [0, 8, 9, 10, 11, 39, 40, 46, 47, 63]
    behavior = {
        (2, 0): (3, 1), (2, 46): (2, 0), (2, 8): (1, 2), (2, 9): (1, 3),
        (2, 10): (4, 1), (2, 40): (0, 0), (2, 47): (5, 1), (2, 63): (1, 0),
        (1, 46): (5, 0), (1, 10): (5, 2), (1, 0): (4, 0), (1, 8): (2, 1),
    }
    for klass in range(4):
        for dscp in dscps:
            phb, precolor = behavior.get((klass, dscp), ((klass + dscp) % 6, (klass * dscp) % 4))
            program.write(TABLE_BAMAP, klass << 6 | dscp, pack_bamap(phb, precolor, spare=dscp))

    program.write(TABLE_REWRITE, 0, pack_rewrite([11, 10, 18, 26, 34, 46, 0, 0]))
    program.write(TABLE_REWRITE, 5, pack_rewrite([7, 12, 20, 28, 36, 44, 0, 0], keep=(1, 5), spare=0xA5))
    program.write(TABLE_REWRITE, 127 | 0x380, pack_rewrite([17, 63, 62, 61, 60, 5, 0, 0], keep=(0,)))

    buckets = [aware << 2 | c for c in range(4)] + [blind << 2 | c for c in range(4)]
    buckets += [high << 2 | c for c in range(4)]
    for bucket in buckets:
        # committed burst of 2 units (256 bytes), peak burst of 12 units, slow refill
        program.write(TABLE_METER, bucket, meter_word((40, 3), (160, 3), cbs=2, pbs=12,
                                                 tc=2 * 2 ** 18, tp=12 * 2 ** 18, last=0xFFFFF),
                replace=True)
        program.write(TABLE_COUNTER, bucket, 0)
    enable(program)
    slot = settle(program) // 2 + 8

    directed = [
        # rule 0 and its port range and protocol
        dict(subscriber=aware, dscp=10, protocol=17, source_port=1000),
        dict(subscriber=aware, dscp=10, protocol=17, source_port=1999),
        dict(subscriber=aware, dscp=10, protocol=17, source_port=999),
        dict(subscriber=aware, dscp=10, protocol=17, source_port=2000),
        dict(subscriber=aware, dscp=10, protocol=16, source_port=1500),
        dict(subscriber=aware, dscp=11, protocol=17, source_port=1500),
        # rule 2 on the destination port, masked DSCP
        dict(subscriber=aware, dscp=40, destination_port=80),
        dict(subscriber=aware, dscp=47, destination_port=80),
        dict(subscriber=aware, dscp=47, destination_port=81),
        dict(subscriber=aware, dscp=39, destination_port=80),
        # rule 3 with protocol 6 and a destination range
        dict(subscriber=aware, dscp=9, protocol=6, destination_port=5000),
        dict(subscriber=aware, dscp=9, protocol=6, destination_port=6000),
        dict(subscriber=aware, dscp=9, protocol=7, destination_port=6000),
        # rules 4 to 7 in the high table
        dict(subscriber=aware, dscp=9, protocol=7, source_port=7000, destination_port=7001),
        dict(subscriber=aware, dscp=8, protocol=7, source_port=7001),
        dict(subscriber=aware, dscp=9, protocol=1, source_port=7001),
        dict(subscriber=aware, dscp=63, protocol=2, source_port=7001),
        # default class and the high template
        dict(subscriber=high, dscp=46, egress=127),
        dict(subscriber=high, dscp=47, egress=127),
        dict(subscriber=high, dscp=0, egress=127),
    ]
    # pre-colors of arrivals that are not AF code points, aware and blind
    for subscriber in (aware, blind):
        for dscp in (0, 46, 8, 9, 63, 47):
            for length in (16, 64, 300, 2000):
                directed.append(dict(subscriber=subscriber, dscp=dscp, protocol=99, source_port=1,
                                     destination_port=1, length=length, egress=5 if length == 64 else 0))
    for fields in directed:
        fields.setdefault("length", 40)
        program.desc(slot, **fields)
        slot += rng.choice((1, 1, 2, 3))

    for _ in range(300):
        program.desc(slot, subscriber=rng.choice((aware, blind, high)), dscp=rng.choice(dscps),
               protocol=rng.choice((1, 6, 17, 99)), source_port=rng.choice((999, 1000, 1500, 7000, 9)),
               destination_port=rng.choice((80, 5000, 6001, 443)), length=rng.randrange(0, 1600),
               egress=rng.choice((0, 5, 127)))
        slot += rng.choice((1, 1, 1, 2, 5))
    program.estimate = max(program.estimate, 2 * slot + 64)

    for bucket in buckets:
        program.read(TABLE_COUNTER, bucket)
        program.read(TABLE_METER, bucket)
    program.end()
    return program


# rates over many ticks

RATE_SET = [
    ((1, 0), (1, 0), FULL, FULL),
    ((255, 0), (1, 1), FULL, FULL),
    ((128, 4), (200, 7), FULL, FULL),
    ((255, 8), (255, 8), FULL, 2000),
    ((200, 9), (17, 15), FULL, FULL),
    ((0, 5), (99, 2), 7, 300),
    ((3, 3), (255, 8), 1, 1),
    ((129, 5), (255, 7), 40, 4000),
]


def case_rates(seed):
    program = Program("rates")
    rng = random.Random(seed)
    program.at(400)

    subscribers = [10, 11]
    for subscriber in subscribers:
        program.write(TABLE_PROFILE, subscriber, pack_profile(9, 3, 1))
    # classes 0 to 2 by exact DSCP, class 3 by default
    program.write(TABLE_TEMPLATE_LOW, 9, pack_template_half(
        [pack_rule(dscp_value=d, dscp_mask=0x3F, rule_class=d) for d in range(3)] + [INVALID_RULE]))
    program.write(TABLE_TEMPLATE_HIGH, 9, NO_RULES)
    for klass in range(4):
        for dscp in range(4):
            program.write(TABLE_BAMAP, klass << 6 | dscp, pack_bamap(1 + klass, 0))
    program.write(TABLE_REWRITE, 3, pack_rewrite([0, 10, 18, 26, 34, 46, 0, 0]))

    buckets = []
    for position, (cir, pir, cbs, pbs) in enumerate(RATE_SET):
        subscriber = subscribers[position // 4]
        klass = position % 4
        bucket = subscriber << 2 | klass
        buckets.append((bucket, subscriber, klass))
        program.write(TABLE_METER, bucket, meter_word(cir, pir, cbs, pbs, 0, 0, last=rng.randrange(1 << 20)),
                replace=True)
    enable(program)
    start = settle(program) // 2 + 4

    # probes of length 0 refill without taking tokens; reads show the exact word
    offsets_in_ticks = [1, 2, 37, 63, 80]
    for ticks in offsets_in_ticks:
        slot = start + ticks * 128
        for bucket, subscriber, klass in buckets:
            program.desc(slot, subscriber=subscriber, dscp=klass, length=0, egress=3)
            slot += 1
        for bucket, subscriber, klass in buckets:
            program.desc(slot, subscriber=subscriber, dscp=klass, length=rng.choice((1, 10, 64, 1500)), egress=3)
            slot += 1
        if ticks in (37, 80):
            program.estimate = max(program.estimate, 2 * slot + 64)
            for bucket, _, _ in buckets:
                program.read(TABLE_METER, bucket)
    program.end()
    return program


# meter writes met by descriptors and refreshes

def case_meter_write(seed):
    program = Program("meter_write")
    rng = random.Random(seed)
    program.at(400)

    target = 20
    keeper = 25
    fillers = [21, 22, 23, 24]
    for subscriber in [target, keeper] + fillers:
        program.write(TABLE_PROFILE, subscriber, pack_profile(0, subscriber % 4 if subscriber in fillers else 0, 1))
    # the buckets that refreshes visit first belong to subscribers 0 and 1
    for subscriber in (0, 1):
        program.write(TABLE_PROFILE, subscriber, pack_profile(1, 0, 1))
    program.write(TABLE_TEMPLATE_LOW, 0, NO_RULES)
    program.write(TABLE_TEMPLATE_HIGH, 0, NO_RULES)
    program.write(TABLE_TEMPLATE_LOW, 1, pack_template_half(
        [pack_rule(dscp_value=d, dscp_mask=0x3F, rule_class=d) for d in range(1, 4)] + [INVALID_RULE]))
    program.write(TABLE_TEMPLATE_HIGH, 1, NO_RULES)
    for klass in range(4):
        for dscp in range(4):
            program.write(TABLE_BAMAP, klass << 6 | dscp, pack_bamap(2, 0))
    program.write(TABLE_REWRITE, 0, pack_rewrite([0, 10, 18, 26, 34, 46, 0, 0]))

    length = 100
    target_bucket = target << 2
    keep_bucket = keeper << 2
    filler_buckets = [(f, f << 2 | f % 4) for f in fillers]
    used = [target_bucket] + [b for _, b in filler_buckets]
    for bucket in used:
        program.write(TABLE_METER, bucket, meter_word((128, 8), (255, 8), tc=FULL << 18, tp=FULL << 18),
                replace=True)
        program.write(TABLE_COUNTER, bucket, 0)
    enable(program)
    settle(program)

    turn = [0]

    def fill(slot):
        # fillers alternate between the target's bank and other banks
        subscriber, _ = filler_buckets[turn[0] % len(filler_buckets)]
        turn[0] += 1
        program.desc(slot, subscriber=subscriber, dscp=0, length=rng.randrange(40, 1500))

    def refresh_after_write(distance):
        # a write in the last slot of an interval, and the next interval's refresh of
        # that bucket distance slots later, one tick on
        edge = ((program.estimate // 2 + 300) // REFRESH_SLOTS + 1) * REFRESH_SLOTS
        bucket = edge // REFRESH_SLOTS
        refresh_slot = edge + distance - 1
        staged = meter_word((128, 5), (255, 8), tc=length * 2048 - 2, tp=FULL << 18, last=0)
        gap_command(program, TABLE_METER, OP_WRITE, bucket, staged, edge - 1, fill, replace=True)
        for s in range(edge, refresh_slot):
            fill(s)
        program.desc(refresh_slot + 1, subscriber=bucket >> 2, dscp=bucket & 3, length=length)
        fill(refresh_slot + 2)
        program.estimate = max(program.estimate, 2 * refresh_slot + 100)
        program.read(TABLE_METER, bucket)

    refresh_after_write(2)

    # the keep-tokens bucket starts its long idle time here
    program.write(TABLE_METER, keep_bucket, meter_word((100, 6), (200, 6), cbs=3000, pbs=3000,
                                                  tc=1000 << 11, tp=2000 << 11, last=0), replace=True)
    keep_tick = program.estimate // 256

    # a write, then the same bucket 1 to 4 slots later, on either side of a tick edge
    staged = meter_word((128, 4), (255, 8), tc=length * 2048 - 1, tp=length * 2048 * 10,
                        last=0xABCDE)
    slot = program.estimate // 2 + 250
    for distance, before_edge in ((1, 2), (2, 2), (3, 4), (4, 3), (1, 1), (2, 40)):
        gap = slot - slot % 128 + 128 - before_edge
        while gap < slot or gap % 4096 in range(1990, 2160) or gap % REFRESH_SLOTS > REFRESH_SLOTS - 16:
            gap += 128
        program.desc(gap + distance, subscriber=target, dscp=0, length=length)
        program.desc(gap + distance + 1, subscriber=target, dscp=0, length=length // 2)
        gap_command(program, TABLE_METER, OP_WRITE, target_bucket, staged, gap, fill, replace=True)
        for s in range(gap + 1, gap + distance + 6):
            if s not in program.slots_used:
                fill(s)
        program.estimate = max(program.estimate, 2 * (gap + distance + 6) + 64)
        program.read(TABLE_METER, target_bucket)
        slot = program.estimate // 2 + 250

    # a write that keeps the tokens, with smaller bursts, then one with larger bursts
    program.estimate = max(program.estimate, (keep_tick + 40) * 256)
    program.write(TABLE_METER, keep_bucket, meter_word((50, 7), (10, 2), cbs=1500, pbs=3500,
                                                 tc=5, tp=7, last=0x12345), replace=False)
    program.read(TABLE_METER, keep_bucket)
    program.estimate += 3 * 256
    program.write(TABLE_METER, keep_bucket, meter_word((50, 7), (10, 2), cbs=4000, pbs=4000), replace=False)
    program.read(TABLE_METER, keep_bucket)
    slot = program.estimate // 2 + 100
    program.desc(slot, subscriber=keeper, dscp=0, length=5000)
    program.desc(slot + 1, subscriber=keeper, dscp=0, length=9000)
    program.estimate = 2 * slot + 200
    program.read(TABLE_METER, keep_bucket)

    refresh_after_write(1)

    # clamps just above and below each burst, with each burst bit both set and clear
    clamp_subscriber = 26
    program.write(TABLE_PROFILE, clamp_subscriber, pack_profile(1, 0, 1))
    clamp_bucket = clamp_subscriber << 2 | 1
    for burst in (0xA5A, 0x5A5):
        other = burst ^ 0xFFF
        for above in (True, False):
            tc = (burst << 18) + (1 if above else -1)
            tp = (other << 18) + (-1 if above else 1)
            program.write(TABLE_METER, clamp_bucket, meter_word((0, 0), (0, 0), cbs=burst, pbs=other, tc=tc, tp=tp),
                          replace=True)
            program.read(TABLE_METER, clamp_bucket)
    # a refill that ends one token unit above or below the burst
    for excess in (1, -1):
        limit = 0x5A5 << 18
        program.write(TABLE_METER, clamp_bucket,
                      meter_word((1, 0), (1, 0), cbs=0x5A5, pbs=0x5A5, tc=limit - 128 + excess, tp=limit - 128 - excess),
                      replace=True)
        write_tick = program.records[-3].time // 256
        slot = (write_tick + 1) * 128 + 20
        program.desc(slot, subscriber=clamp_subscriber, dscp=1, length=0)
        program.estimate = 2 * slot + 100
        program.read(TABLE_METER, clamp_bucket)

    for bucket in used:
        program.read(TABLE_COUNTER, bucket)
    program.end()
    return program


# one bucket and one bank in consecutive slots, counters met by commands

def case_buckets(seed):
    program = Program("buckets")
    rng = random.Random(seed)
    program.at(400)

    subscribers = [40, 41, 42, 43]
    for subscriber in subscribers:
        program.write(TABLE_PROFILE, subscriber, pack_profile(2, 0, subscriber == 41))
    program.write(TABLE_TEMPLATE_LOW, 2, pack_template_half(
        [pack_rule(dscp_value=d, dscp_mask=0x3F, rule_class=d) for d in range(1, 4)] + [INVALID_RULE]))
    program.write(TABLE_TEMPLATE_HIGH, 2, NO_RULES)
    for klass in range(4):
        for dscp in range(4):
            program.write(TABLE_BAMAP, klass << 6 | dscp, pack_bamap(klass + 2, (dscp * 3 + klass) % 4))
    program.write(TABLE_REWRITE, 1, pack_rewrite([1, 10, 18, 26, 34, 46, 2, 3], keep=(3,)))

    buckets = [s << 2 | c for s in subscribers for c in range(4)]
    for bucket in buckets:
        program.write(TABLE_METER, bucket, meter_word((200, 6), (200, 7), cbs=30, pbs=60,
                                                 tc=30 << 18, tp=60 << 18), replace=True)
        start = rng.randrange(1 << 64) if bucket % 5 == 0 else 0
        if bucket == 40 << 2:
            # both halves wrap during the run
            start = 0xFFFF_F000_FFFF_F000
        program.write(TABLE_COUNTER, bucket, start)
    enable(program)
    slot = settle(program) // 2 + 4

    def one(slot, subscriber, klass, length=None):
        program.desc(slot, subscriber=subscriber, dscp=klass, egress=1,
               length=rng.randrange(0, 3000) if length is None else length)

    # one bucket in 60 consecutive slots drains to yellow and then red
    for _ in range(60):
        one(slot, 40, 0, 900)
        slot += 1
    # two buckets of one bank (40 and 42, class 0) alternating
    for position in range(40):
        one(slot, 40 if position % 2 else 42, 0)
        slot += 1
    # one bucket at distances 2, 3 and 4 between buckets of its bank
    for distance in (2, 3, 4):
        for position in range(24):
            one(slot, 41 if position % distance == 0 else rng.choice((43, 42)), 1)
            slot += 1
    # random over two banks
    for _ in range(200):
        one(slot, rng.choice(subscribers), rng.choice((0, 2)))
        slot += 1
    slot += 16

    def fill(s):
        one(s, rng.choice((42, 43)), rng.choice((1, 3)))

    # counter commands between descriptors on their own bucket
    commands = [
        (OP_READ_CLEAR, 40 << 2, 0),
        (OP_READ, 42 << 2, 0),
        (OP_WRITE, 41 << 2 | 1, 0x0123456789ABCDEF),
        (OP_READ_CLEAR, 41 << 2 | 1, 0),
    ]
    for op, bucket, value in commands:
        gap = max(slot, program.estimate // 2 + 250)
        while gap % 4096 in range(1990, 2160) or gap % REFRESH_SLOTS > REFRESH_SLOTS - 300:
            gap += 256
        subscriber, klass = bucket >> 2, bucket & 3
        for s in (gap - 2, gap - 1, gap + 1, gap + 2):
            one(s, subscriber, klass)
        gap_command(program, TABLE_COUNTER, op, bucket, value, gap, fill)
        if op != OP_WRITE:
            program.check(TABLE_COUNTER)
        slot = gap + 8
        for s in range(gap + 3, slot):
            fill(s)
    program.estimate = max(program.estimate, 2 * slot + 64)

    for bucket in buckets:
        program.read(TABLE_COUNTER, bucket)
        program.read(TABLE_METER, bucket)
    program.end()
    return program


# every rule's comparators, one operand bit at a time

def case_rules(seed):
    program = Program("rules")
    rng = random.Random(seed)
    program.at(400)

    # ports far apart, and their complements, so that no flipped port meets another rule;
    # rules use classes 0 to 2 and every profile defaults to class 3
    ports = [0x1234, 0x2B4D, 0x3C96, 0x4D2F, 0x5E71, 0x6A0B, 0x79C5, 0x0F58]
    protocols = [0x11, 0x22, 0x44, 0x88, 0x3C, 0xC3, 0x5A, 0xA5]
    dscp = 0x2A
    port_subscribers = [50, 51]
    protocol_subscriber = 52
    for position, subscriber in enumerate(port_subscribers):
        rules = []
        for i in range(8):
            port = ports[i] if position == 0 else ports[i] ^ 0xFFFF
            rules.append(pack_rule(protocol_any=1, port_select=(i + position) % 2, port_low=port,
                                   port_high=port, rule_class=i % 3))
        program.write(TABLE_TEMPLATE_LOW, 10 + position, pack_template_half(rules[:4]))
        program.write(TABLE_TEMPLATE_HIGH, 10 + position, pack_template_half(rules[4:]))
        program.write(TABLE_PROFILE, subscriber, pack_profile(10 + position, 3, 1))
    rules = [pack_rule(dscp_value=dscp, dscp_mask=0x3F, protocol=protocols[i], protocol_any=0,
                       rule_class=i % 3) for i in range(8)]
    program.write(TABLE_TEMPLATE_LOW, 12, pack_template_half(rules[:4]))
    program.write(TABLE_TEMPLATE_HIGH, 12, pack_template_half(rules[4:]))
    program.write(TABLE_PROFILE, protocol_subscriber, pack_profile(12, 3, 1))

    dscps = [dscp] + [dscp ^ (1 << b) for b in range(6)]
    for klass in range(4):
        for value in dscps:
            program.write(TABLE_BAMAP, klass << 6 | value, pack_bamap(klass + 1, 0))
    program.write(TABLE_REWRITE, 9, pack_rewrite([5, 10, 18, 26, 34, 46, 0, 0]))
    for subscriber in port_subscribers + [protocol_subscriber]:
        for klass in range(4):
            program.write(TABLE_METER, subscriber << 2 | klass,
                    meter_word((255, 8), (255, 8), tc=FULL << 18, tp=FULL << 18), replace=True)
    enable(program)
    slot = settle(program) // 2 + 4

    def send(subscriber, value=dscp, protocol=6, source_port=0, destination_port=0):
        nonlocal slot
        program.desc(slot, subscriber=subscriber, dscp=value, protocol=protocol, source_port=source_port,
               destination_port=destination_port, length=rng.randrange(0, 200), egress=9)
        slot += 1

    for position, subscriber in enumerate(port_subscribers):
        for i in range(8):
            port = ports[i] if position == 0 else ports[i] ^ 0xFFFF
            destination = (i + position) % 2 == 1
            for flip in [None] + list(range(16)):
                value = port if flip is None else port ^ (1 << flip)
                other = 0x8000 ^ (value & 0x00FF)
                if destination:
                    send(subscriber, source_port=other, destination_port=value)
                else:
                    send(subscriber, source_port=value, destination_port=other)
    for i in range(8):
        for flip in [None] + list(range(6)):
            send(protocol_subscriber, value=dscp if flip is None else dscp ^ (1 << flip), protocol=protocols[i])
        for flip in range(8):
            send(protocol_subscriber, protocol=protocols[i] ^ (1 << flip))
    program.end()
    return program


CASES = {
    "classify": case_classify,
    "rules": case_rules,
    "rates": case_rates,
    "meter_write": case_meter_write,
    "buckets": case_buckets,
}


def main():
    parser = argparse.ArgumentParser(description="write the directed cases of the testbench")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", metavar="FILE",
                        help="also write the classify case with one expected verdict bit inverted")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, build in CASES.items():
        program = build(args.seed)
        log = program.simulate()
        path = os.path.join(args.out, f"{name}.hex")
        with open(path, "w") as f:
            f.write(program.text(COMMAND))
        check_file(path)
        descs = sum(1 for r in program.records if r.kind == 6)
        print(f"{path}: {len(program.records)} records, {descs} descriptors, "
              f"{sum(1 for e in log if e[1] == 'refresh')} refreshes, ends at cycle {program.records[-1].time}")
    if args.corrupt:
        program = case_classify(args.seed)
        program.simulate()
        victim = next(r for r in program.records if r.kind == 6)
        victim.expect ^= 1 << 29
        with open(args.corrupt, "w") as f:
            f.write(program.text(f"python3 model/cases.py --corrupt {args.corrupt}"))
        print(f"{args.corrupt}: classify with the first verdict's color inverted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
