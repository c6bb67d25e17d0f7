TICK_CYCLES = 256
TICK_MASK = (1 << 20) - 1
REFRESH_SLOTS = 8192
COMMAND_SLOTS = 4096
FIFO_DEPTH = 16
BUCKETS = 2048

TABLE_PROFILE = 0
TABLE_TEMPLATE_LOW = 1
TABLE_TEMPLATE_HIGH = 2
TABLE_BAMAP = 3
TABLE_METER = 4
TABLE_COUNTER = 5
TABLE_REWRITE = 6
TABLE_CONTROL = 7

OP_READ = 0
OP_WRITE = 1
OP_READ_CLEAR = 2

TABLE_INDEX_BITS = {0: 9, 1: 6, 2: 6, 3: 8, 4: 11, 5: 11, 6: 7, 7: 0}
TABLE_WORD_BITS = {0: 32, 1: 256, 2: 256, 3: 32, 4: 128, 5: 64, 6: 64, 7: 1}
TABLE_ENTRIES = {t: 1 << b for t, b in TABLE_INDEX_BITS.items()}
SLOT_TABLES = (TABLE_METER, TABLE_COUNTER)

GREEN = 0
YELLOW = 1
RED = 2

PHB_DEFAULT = 0
PHB_EF = 5


def bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def mask(width):
    return (1 << width) - 1


def tick_of_cycle(cycle):
    return (cycle // TICK_CYCLES) & TICK_MASK


def tick_of_slot(slot):
    return tick_of_cycle(2 * slot)


# descriptor and verdict

def pack_descriptor(handle, subscriber, dscp, protocol, source_port,
                    destination_port, length, egress):
    word = handle & mask(20)
    word |= (subscriber & mask(9)) << 20
    word |= (dscp & mask(6)) << 29
    word |= (protocol & mask(8)) << 35
    word |= (source_port & mask(16)) << 43
    word |= (destination_port & mask(16)) << 59
    word |= (length & mask(14)) << 75
    word |= (egress & mask(7)) << 89
    return word


def unpack_descriptor(word):
    return {
        "handle": bits(word, 0, 20),
        "subscriber": bits(word, 20, 9),
        "dscp": bits(word, 29, 6),
        "protocol": bits(word, 35, 8),
        "source_port": bits(word, 43, 16),
        "destination_port": bits(word, 59, 16),
        "length": bits(word, 75, 14),
        "egress": bits(word, 89, 7),
    }


def pack_verdict(handle, dscp, phb, color, drop):
    return ((handle & mask(20)) | (dscp & mask(6)) << 20 | (phb & 7) << 26
            | (color & 3) << 29 | (drop & 1) << 31)


# table words

def pack_profile(template, default_class, color_blind, spare=0):
    return (template & mask(6)) | (default_class & 3) << 6 | (color_blind & 1) << 8 | (spare & mask(23)) << 9


def pack_rule(valid=1, dscp_value=0, dscp_mask=0, protocol=0, protocol_any=1,
              port_select=0, port_low=0, port_high=0xFFFF, rule_class=0, spare=0):
    word = valid & 1
    word |= (dscp_value & mask(6)) << 1
    word |= (dscp_mask & mask(6)) << 7
    word |= (protocol & mask(8)) << 13
    word |= (protocol_any & 1) << 21
    word |= (port_select & 1) << 22
    word |= (port_low & mask(16)) << 23
    word |= (port_high & mask(16)) << 39
    word |= (rule_class & 3) << 55
    word |= (spare & mask(7)) << 57
    return word


def pack_template_half(rules):
    word = 0
    for position, rule in enumerate(rules):
        word |= (rule & mask(64)) << (64 * position)
    return word


def pack_bamap(phb, precolor, spare=0):
    return (phb & 7) | (precolor & 3) << 3 | (spare & mask(27)) << 5


def pack_rate(mantissa, exponent):
    return (mantissa & 0xFF) | (exponent & 0xF) << 8


def pack_meter(cir, pir, cbs, pbs, tc, tp, last=0):
    return ((cir & mask(12)) | (pir & mask(12)) << 12 | (cbs & mask(12)) << 24
            | (pbs & mask(12)) << 36 | (tc & mask(30)) << 48 | (tp & mask(30)) << 78
            | (last & mask(20)) << 108)


def unpack_meter(word):
    return {
        "cir": bits(word, 0, 12),
        "pir": bits(word, 12, 12),
        "cbs": bits(word, 24, 12),
        "pbs": bits(word, 36, 12),
        "tc": bits(word, 48, 30),
        "tp": bits(word, 78, 30),
        "last": bits(word, 108, 20),
    }


def pack_counter(green, other):
    return (green & mask(32)) | (other & mask(32)) << 32


def pack_rewrite(fields, keep=(), spare=0):
    word = 0
    for phb, value in enumerate(fields):
        word |= (value & mask(6)) << (6 * phb)
    for phb in keep:
        word |= 1 << (56 + phb)
    word |= (spare & mask(8)) << 48
    return word


# meter arithmetic

def rate_units(rate):
    mantissa = rate & 0xFF
    exponent = (rate >> 8) & 0xF
    return mantissa << (min(exponent, 8) + 7)


def burst_units(burst):
    return (burst & mask(12)) << 18


def refill(word, tick):
    meter = unpack_meter(word)
    elapsed = (tick - meter["last"]) & TICK_MASK
    tc = min(meter["tc"] + rate_units(meter["cir"]) * elapsed, burst_units(meter["cbs"]))
    tp = min(meter["tp"] + rate_units(meter["pir"]) * elapsed, burst_units(meter["pbs"]))
    return pack_meter(meter["cir"], meter["pir"], meter["cbs"], meter["pbs"], tc, tp, tick)


def meter_descriptor(word, tick, length, color_blind, precolor):
    meter = unpack_meter(refill(word, tick))
    need = length * 2048
    tc, tp = meter["tc"], meter["tp"]
    if precolor == 3:
        precolor = RED
    if color_blind:
        if tp < need:
            color = RED
        elif tc < need:
            color = YELLOW
            tp -= need
        else:
            color = GREEN
            tp -= need
            tc -= need
    else:
        if precolor == RED or tp < need:
            color = RED
        elif precolor == YELLOW or tc < need:
            color = YELLOW
            tp -= need
        else:
            color = GREEN
            tp -= need
            tc -= need
    return color, pack_meter(meter["cir"], meter["pir"], meter["cbs"], meter["pbs"], tc, tp, tick)


def meter_write(old_word, staged, replace_tokens, tick):
    s = unpack_meter(staged)
    if replace_tokens:
        tc, tp = s["tc"], s["tp"]
    else:
        if old_word is None:
            return None
        r = unpack_meter(refill(old_word, tick))
        tc, tp = r["tc"], r["tp"]
    tc = min(tc, burst_units(s["cbs"]))
    tp = min(tp, burst_units(s["pbs"]))
    return pack_meter(s["cir"], s["pir"], s["cbs"], s["pbs"], tc, tp, tick)


def rule_matches(rule, dscp, protocol, source_port, destination_port):
    if not bits(rule, 0, 1):
        return False
    if (dscp ^ bits(rule, 1, 6)) & bits(rule, 7, 6):
        return False
    if not bits(rule, 21, 1) and protocol != bits(rule, 13, 8):
        return False
    port = destination_port if bits(rule, 22, 1) else source_port
    return bits(rule, 23, 16) <= port <= bits(rule, 39, 16)


def new_dscp(rewrite, phb, color, arriving):
    if bits(rewrite, 56 + phb, 1):
        return arriving
    field = bits(rewrite, 6 * phb, 6)
    if 1 <= phb <= 4:
        return (field + 2 * color) & mask(6)
    return field


class Slice:
    """Tables and per-slot state of one slice, from the interface description."""

    def __init__(self, rules_per_template=8):
        self.rules_per_template = rules_per_template
        self.tables = {t: [None] * n for t, n in TABLE_ENTRIES.items()}
        self.tables[TABLE_CONTROL] = [0]
        self.walker = 0

    def word(self, table, index):
        return self.tables[table][index & mask(TABLE_INDEX_BITS[table])]

    def set_word(self, table, index, value):
        if value is not None:
            value &= mask(TABLE_WORD_BITS[table])
        self.tables[table][index & mask(TABLE_INDEX_BITS[table])] = value

    def known(self, table, index):
        value = self.word(table, index)
        if value is None:
            raise ValueError(f"table {table} entry {index} is used before it is written")
        return value

    def classify(self, fields):
        profile = self.known(TABLE_PROFILE, fields["subscriber"])
        template = bits(profile, 0, 6)
        for rule_index in range(self.rules_per_template):
            table = TABLE_TEMPLATE_LOW if rule_index < 4 else TABLE_TEMPLATE_HIGH
            half = self.known(table, template)
            rule = bits(half, 64 * (rule_index % 4), 64)
            if rule_matches(rule, fields["dscp"], fields["protocol"], fields["source_port"], fields["destination_port"]):
                return bits(rule, 55, 2), profile
        return bits(profile, 6, 2), profile

    def descriptor(self, word, slot):
        fields = unpack_descriptor(word)
        klass, profile = self.classify(fields)
        bucket = fields["subscriber"] << 2 | klass
        entry = self.known(TABLE_BAMAP, klass << 6 | fields["dscp"])
        phb = bits(entry, 0, 3)
        if phb > PHB_EF:
            raise ValueError("the verdict of a reserved PHB code is not fixed by the interface")
        precolor = bits(entry, 3, 2)
        color, meter = meter_descriptor(self.known(TABLE_METER, bucket), tick_of_slot(slot),
                                        fields["length"], bits(profile, 8, 1), precolor)
        self.set_word(TABLE_METER, bucket, meter)
        counter = self.word(TABLE_COUNTER, bucket)
        if counter is not None:
            green = bits(counter, 0, 32)
            other = bits(counter, 32, 32)
            if color == GREEN:
                green += fields["length"]
            else:
                other += fields["length"]
            self.set_word(TABLE_COUNTER, bucket, pack_counter(green, other))
        rewrite = self.known(TABLE_REWRITE, fields["egress"])
        drop = 1 if phb == PHB_EF and color != GREEN else 0
        dscp = new_dscp(rewrite, phb, color, fields["dscp"])
        return pack_verdict(fields["handle"], dscp, phb, color, drop), bucket

    def refresh(self, slot):
        bucket = self.walker
        self.walker = (self.walker + 1) % BUCKETS
        word = self.word(TABLE_METER, bucket)
        if word is not None:
            self.set_word(TABLE_METER, bucket, refill(word, tick_of_slot(slot)))
        return bucket

    def command(self, table, op, index, data, replace, tick):
        """Apply one table command; returns the read word, or None for a write."""
        if op == OP_READ_CLEAR and table != TABLE_COUNTER:
            raise ValueError("read and clear names a table other than the counter")
        if table == TABLE_CONTROL:
            index = 0
        old = self.word(table, index)
        if op == OP_WRITE:
            if table == TABLE_METER:
                self.set_word(table, index, meter_write(old, data, replace, tick))
            else:
                self.set_word(table, index, data)
            return None
        if old is None:
            raise ValueError(f"table {table} entry {index} is read before it is written")
        if op == OP_READ_CLEAR:
            self.set_word(table, index, 0)
        return old
