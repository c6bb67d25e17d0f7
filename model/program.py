from tcb_model import (
    COMMAND_SLOTS, REFRESH_SLOTS, SLOT_TABLES, TABLE_CONTROL, TABLE_COUNTER, TABLE_INDEX_BITS,
    TABLE_METER, TABLE_WORD_BITS, OP_READ, OP_READ_CLEAR, OP_WRITE, Slice, bits, mask,
    tick_of_cycle, tick_of_slot, unpack_descriptor,
)

KIND_STAGE = 1
KIND_AT = 2
KIND_GO = 3
KIND_WAIT = 4
KIND_CHECK = 5
KIND_DESC = 6
KIND_END = 7

WORDS_PER_RECORD = 10

# A command's COMMAND write ends within 50 cycles of its AT cycle, and the testbench
# gives it 128 more to cross, so the first slot starting 200 cycles after the AT
# cycle is the earliest slot in which it is known to be waiting.
COMMAND_WINDOW_CYCLES = 200

# conservative cycle estimates of APB work at 10 ns per pclk, 0.943 ns per clk
TRANSFER_CYCLES = 40
COMMAND_CYCLES = 220
VERDICT_DRAIN_CYCLES = 64


def data_words(table):
    return max(1, (TABLE_WORD_BITS[table] + 31) // 32)


class Record:
    def __init__(self, kind, table=0, op=0, flags=0, index=0, time=0, data=0, expect=0):
        self.kind = kind
        self.table = table
        self.op = op
        self.flags = flags
        self.index = index
        self.time = time
        self.data = data
        self.expect = expect

    def words(self):
        head = self.kind << 56 | self.table << 48 | self.op << 40 | self.flags << 32 | self.index
        return ([head, self.time] + [bits(self.data, 64 * i, 64) for i in range(4)]
                + [bits(self.expect, 64 * i, 64) for i in range(4)])

    @classmethod
    def from_words(cls, words):
        head = words[0]
        data = sum(w << (64 * i) for i, w in enumerate(words[2:6]))
        expect = sum(w << (64 * i) for i, w in enumerate(words[6:10]))
        return cls(bits(head, 56, 8), bits(head, 48, 8), bits(head, 40, 8), bits(head, 32, 8),
                   bits(head, 0, 32), words[1], data, expect)


class Program:
    """A directed case: APB records in order and descriptors by slot."""

    def __init__(self, name, rules_per_template=8):
        self.name = name
        self.rules_per_template = rules_per_template
        self.records = []
        self.estimate = 0
        self.handle = 0
        self.slots_used = set()

    # building

    def add(self, record):
        self.records.append(record)
        return record

    def at(self, cycle=None, early_in_tick=False):
        """Wait for a core cycle; early_in_tick moves it to 8 to 40 cycles into a tick."""
        if cycle is None:
            cycle = self.estimate
        cycle = max(cycle, self.estimate)
        if early_in_tick:
            base = cycle - cycle % 256
            if cycle % 256 < 8:
                cycle = base + 8
            elif cycle % 256 > 40:
                cycle = base + 256 + 8
        self.add(Record(KIND_AT, time=cycle))
        self.estimate = cycle
        return cycle

    def stage(self, table, index, value=0, reads_only=False):
        count = 0 if reads_only else data_words(table)
        self.add(Record(KIND_STAGE, table=table, op=count, index=index, data=value))
        self.estimate += TRANSFER_CYCLES * (1 + count)

    def go(self, table, op, replace=False):
        self.add(Record(KIND_GO, table=table, op=op, flags=1 if replace else 0))
        self.estimate += TRANSFER_CYCLES + 10

    def wait(self, until=None):
        self.add(Record(KIND_WAIT))
        self.estimate = max(self.estimate, until or 0) + COMMAND_CYCLES

    def check(self, table):
        count = min(8, data_words(table) + 1)
        self.add(Record(KIND_CHECK, table=table, op=count))
        self.estimate += count * TRANSFER_CYCLES

    def write(self, table, index, value, replace=False):
        self.stage(table, index, value)
        if table == TABLE_METER:
            self.at(early_in_tick=True)
        elif table == TABLE_COUNTER:
            self.at()
        self.go(table, OP_WRITE, replace)
        self.wait()

    def read(self, table, index, clear=False):
        self.stage(table, index, reads_only=True)
        if table in SLOT_TABLES:
            self.at()
        self.go(table, OP_READ_CLEAR if clear else OP_READ)
        self.wait()
        self.check(table)

    def desc(self, slot, subscriber, dscp=0, protocol=6, source_port=1000,
             destination_port=2000, length=64, egress=0, handle=None):
        if slot in self.slots_used:
            raise ValueError(f"slot {slot} holds two descriptors")
        self.slots_used.add(slot)
        if handle is None:
            handle = self.handle
            self.handle = (self.handle + 1) & mask(20)
        word = (handle | subscriber << 20 | dscp << 29 | protocol << 35 | source_port << 43
                | destination_port << 59 | length << 75 | egress << 89)
        self.add(Record(KIND_DESC, time=slot, data=word))

    def end(self, cycle=None):
        last_slot = max(self.slots_used, default=0)
        cycle = max(cycle or 0, self.estimate, 2 * last_slot + VERDICT_DRAIN_CYCLES)
        self.add(Record(KIND_END, time=cycle))

    # simulation

    def simulate(self):
        """Fill every expectation by running the slot schedule; returns the slot log."""
        model = Slice(self.rules_per_template)
        descs = {r.time: r for r in self.records if r.kind == KIND_DESC}
        apb = [r for r in self.records if r.kind != KIND_DESC]
        if apb[-1].kind != KIND_END:
            raise ValueError("a program ends with an END record")
        end_slot = apb[-1].time // 2 + 1
        self._place_commands(apb)
        log = []
        pending = list(self._operations(apb))
        windows = [(op["slot"], op["deadline"] // 2 + 1) for op in pending if op["kind"] == "table"]
        enabled = False
        enable_from = None
        refresh_interval = -1
        last_touch = {}
        last_refresh = {}
        for slot in range(end_slot):
            interval = slot // REFRESH_SLOTS
            if interval != refresh_interval:
                refresh_interval = interval
                refresh_pending = True
            while pending and pending[0]["kind"] == "table" and pending[0]["slot"] <= slot:
                op = pending.pop(0)
                self._apply(model, op, slot)
                if op["table"] == TABLE_CONTROL and op["op"] == OP_WRITE:
                    enabled = bool(op["data"] & 1)
                    enable_from = op["deadline"] // 2 + 1
            waiting = pending and pending[0]["kind"] == "slot" and 2 * slot + 2 > pending[0]["cycle"]
            if slot in descs:
                r = descs[slot]
                if not enabled or slot < enable_from:
                    raise ValueError(f"descriptor in slot {slot} before traffic is enabled")
                if any(first <= slot <= last for first, last in windows):
                    raise ValueError(f"descriptor in slot {slot} while a table command is in flight")
                if slot % REFRESH_SLOTS == REFRESH_SLOTS - 1 and refresh_pending:
                    raise ValueError(f"descriptor in slot {slot}, which the refresh reserves")
                if waiting and slot % COMMAND_SLOTS == COMMAND_SLOTS // 2 - 1:
                    raise ValueError(f"descriptor in slot {slot}, which a waiting command may reserve")
                r.expect, bucket = model.descriptor(r.data, slot)
                last_touch[bucket] = slot
                log.append((slot, "desc", bucket))
                continue
            if refresh_pending:
                refresh_pending = False
                bucket = model.refresh(slot)
                last_refresh[bucket] = slot
                log.append((slot, "refresh", bucket))
                continue
            if waiting and 2 * slot < pending[0]["cycle"] + COMMAND_WINDOW_CYCLES:
                # the command may already be waiting and take this slot
                pending[0].setdefault("candidate", slot)
            elif waiting:
                op = pending.pop(0)
                first = op.get("candidate", slot)
                bucket = op["index"] & mask(11)
                if last_touch.get(bucket, -1) >= first:
                    raise ValueError(f"command at cycle {op['cycle']} meets a descriptor on its bucket")
                if op["table"] == TABLE_METER:
                    if last_refresh.get(bucket, -1) >= first:
                        raise ValueError(f"command at cycle {op['cycle']} meets a refresh of its bucket")
                if op["table"] == TABLE_METER and op["op"] == OP_WRITE:
                    if any(tick_of_slot(s) != tick_of_slot(slot)
                           for s in range(first, slot) if s not in descs):
                        raise ValueError(f"command at cycle {op['cycle']} may fall in either of two ticks")
                self._apply(model, op, slot)
                log.append((slot, "command", bucket))
        if pending:
            raise ValueError(f"{len(pending)} commands never found a slot before the end")
        return log

    def _place_commands(self, apb):
        last_at = 0
        previous = None
        for position, r in enumerate(apb):
            if r.kind == KIND_AT:
                if r.time < last_at:
                    raise ValueError("AT cycles must not decrease")
                last_at = r.time
            if r.kind == KIND_GO and r.table in SLOT_TABLES and (previous is None or previous.kind != KIND_AT):
                raise ValueError("a meter or counter command needs its own AT record")
            previous = r

    def _operations(self, apb):
        index = 0
        data = 0
        last_at = 0
        table_ops = []
        for position, r in enumerate(apb):
            if r.kind == KIND_AT:
                last_at = r.time
                for op in table_ops:
                    op["deadline"] = r.time
                table_ops = []
            elif r.kind == KIND_STAGE:
                index = r.index
                if r.op:
                    data = r.data & mask(32 * r.op)
            elif r.kind == KIND_GO:
                check = None
                for later in apb[position + 1:]:
                    if later.kind == KIND_CHECK:
                        check = later
                    if later.kind in (KIND_GO, KIND_CHECK):
                        break
                op = {"table": r.table, "op": r.op, "index": index, "data": data,
                      "replace": r.flags & 1, "cycle": last_at, "check": check}
                if r.table in SLOT_TABLES:
                    op["kind"] = "slot"
                else:
                    op["kind"] = "table"
                    op["slot"] = last_at // 2
                    op["deadline"] = None
                    table_ops.append(op)
                yield op
        if table_ops:
            raise ValueError("table commands need an AT record after them")

    def _apply(self, model, op, slot):
        if op["kind"] == "table":
            if op["deadline"] is None:
                raise ValueError("table command without a following AT")
        word = model.command(op["table"], op["op"], op["index"], op["data"], op["replace"],
                             tick_of_slot(slot))
        if op["check"] is not None:
            if word is None:
                raise ValueError("CHECK after a write")
            op["check"].expect = word

    # files

    def text(self, command):
        lines = [f"// generated by {command}; do not edit",
                 f"// case {self.name}: {len(self.records)} records of {WORDS_PER_RECORD} words"]
        # descriptors by slot first, then the APB records in order
        descs = sorted((r for r in self.records if r.kind == KIND_DESC), key=lambda r: r.time)
        for r in descs + [r for r in self.records if r.kind != KIND_DESC]:
            lines.append(" ".join(f"{w:016x}" for w in r.words()))
        return "\n".join(lines) + "\n"


def read_records(path):
    words = []
    with open(path) as f:
        for line in f:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(token, 16) for token in line.split())
    if len(words) % WORDS_PER_RECORD:
        raise ValueError(f"{path}: {len(words)} words do not make whole records")
    return [Record.from_words(words[i:i + WORDS_PER_RECORD]) for i in range(0, len(words), WORDS_PER_RECORD)]


def check_file(path, rules_per_template=8):
    """Re-simulate a case file from its stimulus and compare every expectation."""
    records = read_records(path)
    program = Program(path, rules_per_template)
    expected = [r.expect for r in records]
    for r in records:
        program.add(Record(r.kind, r.table, r.op, r.flags, r.index, r.time, r.data, 0))
    program.simulate()
    for position, (r, want) in enumerate(zip(program.records, expected)):
        if r.expect != want:
            raise AssertionError(f"{path}: record {position} (kind {r.kind}) expects {want:#x}, "
                                 f"the model gives {r.expect:#x}")
    return len(records)
