"""Reference model of milo-prf at its ports

The model follows doc/interface.rst cycle by cycle for the clk domain. Call
``step`` once for each clk cycle with the inputs of that cycle; it returns the
outputs of that cycle (which depend only on state) and then takes the edge
that ends the cycle.
"""

from dataclasses import dataclass, field

NUM_AREGS = 32
SLOTS = 4
NUM_CKPTS = 128

# identification word at debug address 0x110, from release 1.3
PART_NUMBER = 0x4D50
REVISION_MAJOR = 2
REVISION_MINOR = 0
IDENTIFICATION = PART_NUMBER << 16 | REVISION_MAJOR << 4 | REVISION_MINOR


@dataclass
class Slot:
    valid: bool = False
    src1: int = 0
    src2: int = 0
    dst: int = 0
    dst_valid: bool = False
    branch: bool = False


@dataclass
class RenamedSlot:
    valid: bool = False
    psrc1: int = 0
    psrc2: int = 0
    pdst: int = 0
    old_pdst: int = 0
    ckpt_valid: bool = False
    ckpt: int = 0
    # not ports: what the back end keeps of the operation
    dst: int = 0
    dst_valid: bool = False


@dataclass
class RetireSlot:
    valid: bool = False
    dst_valid: bool = False
    dst: int = 0
    pdst: int = 0
    old_pdst: int = 0
    ckpt: bool = False


@dataclass
class Inputs:
    rst_n: bool = True
    rn_in_valid: bool = False
    rn_in_slots: list = field(default_factory=lambda: [Slot() for _ in range(SLOTS)])
    rn_out_ready: bool = True
    retire: list = field(default_factory=lambda: [RetireSlot() for _ in range(SLOTS)])
    rs_valid: bool = False
    rs_ckpt: int = 0
    rs_flush: bool = False
    rd_en: list = field(default_factory=lambda: [False] * 8)
    rd_addr: list = field(default_factory=lambda: [0] * 8)
    wb_valid: list = field(default_factory=lambda: [False] * 6)
    wb_tag: list = field(default_factory=lambda: [0] * 6)
    wb_data: list = field(default_factory=lambda: [0] * 6)


@dataclass
class Outputs:
    rn_in_ready: bool
    rn_out_valid: bool
    rn_out_slots: list
    rd_data: list


class Pointer:
    """An index into a circular list of a given length, with a wrap bit"""

    def __init__(self, length, index=0, wrap=0):
        self.length = length
        self.index = index
        self.wrap = wrap

    def copy(self):
        return Pointer(self.length, self.index, self.wrap)

    def step(self, count=1):
        result = self.copy()
        for _ in range(count):
            result.index += 1
            if result.index == self.length:
                result.index = 0
                result.wrap ^= 1
        return result


def free_count(head, tail):
    if head.wrap == tail.wrap:
        return tail.index - head.index
    return head.length + tail.index - head.index


class RenameState:
    def __init__(self, num_pregs):
        self.num_pregs = num_pregs
        self.length = num_pregs - NUM_AREGS
        self.reset()

    def reset(self):
        self.spec_map = list(range(NUM_AREGS))
        self.commit_map = list(range(NUM_AREGS))
        self.free_list = [NUM_AREGS + j for j in range(self.length)]
        self.head = Pointer(self.length, 0, 0)
        self.tail = Pointer(self.length, 0, 1)
        self.commit_head = Pointer(self.length, 0, 0)
        self.ckpt_head = 0
        self.ckpt_tail = 0
        self.checkpoints = {}

    def in_use_count(self):
        return (self.ckpt_head - self.ckpt_tail) % 256

    def in_use(self, ident):
        return (ident - self.ckpt_tail) % NUM_CKPTS < self.in_use_count()

    def free(self):
        return free_count(self.head, self.tail)


class MiloPrfModel:
    def __init__(self, num_pregs=128):
        self.num_pregs = num_pregs
        self.state = RenameState(num_pregs)
        # pipeline registers
        self.r0 = None
        self.skid = None
        self.r2 = None
        self.rn_in_ready = False
        self.retire_reg = None
        self.request_reg = None
        self.restore_pending = None
        self.fresh_saves = []
        self.hold_1 = False
        self.hold_2 = False
        self.core_in_reset = False
        # register file
        self.regs = {}
        self.written = set()
        self.read_pipe = [[None] * 8 for _ in range(3)]
        self.rd_data = [0] * 8
        self.cycle = 0

    # rename of one group against the state, with no side effect
    def rename(self, group):
        state = self.state
        spec_map = list(state.spec_map)
        head = state.head.copy()
        ckpt_next = state.ckpt_head
        out = []
        saves = []
        branches = 0
        for slot in group:
            renamed = RenamedSlot()
            if slot.valid:
                renamed.valid = True
                renamed.psrc1 = spec_map[slot.src1]
                renamed.psrc2 = spec_map[slot.src2]
                if slot.dst_valid:
                    renamed.dst = slot.dst
                    renamed.dst_valid = True
                    renamed.old_pdst = spec_map[slot.dst]
                    renamed.pdst = state.free_list[head.index]
                    head = head.step()
                    spec_map[slot.dst] = renamed.pdst
                if slot.branch:
                    branches += 1
                    if branches <= 2:
                        renamed.ckpt_valid = True
                        renamed.ckpt = ckpt_next % NUM_CKPTS
                        saves.append((renamed.ckpt, list(spec_map), head.copy()))
                        ckpt_next = (ckpt_next + 1) % 256
            out.append(renamed)
        return out, spec_map, head, ckpt_next, saves

    @staticmethod
    def needs(group):
        destinations = sum(1 for slot in group if slot.valid and slot.dst_valid)
        branches = sum(1 for slot in group if slot.valid and slot.branch)
        return destinations, min(branches, 2)

    def outputs(self):
        slots = self.r2 if self.r2 is not None else [RenamedSlot() for _ in range(SLOTS)]
        return Outputs(self.rn_in_ready, self.r2 is not None, slots, list(self.rd_data))

    def step(self, inputs):
        outputs = self.outputs()
        state = self.state
        in_transfer = inputs.rn_in_valid and self.rn_in_ready
        out_transfer = self.r2 is not None and inputs.rn_out_ready

        # requests registered in the previous cycle
        flush_acts = False
        accepted = None
        if self.request_reg is not None:
            kind, ident = self.request_reg
            if kind == "flush":
                flush_acts = True
            elif state.in_use(ident):
                accepted = ident
        discard = flush_acts or accepted is not None

        # rename of the waiting group
        renames = False
        renamed = None
        if self.r0 is not None and not discard:
            destinations, checkpoints = self.needs(self.r0)
            r2_blocked = self.r2 is not None and not inputs.rn_out_ready
            ckpt_free = NUM_CKPTS - state.in_use_count()
            if not r2_blocked and state.free() >= destinations and ckpt_free >= checkpoints:
                renames = True
                renamed = self.rename(self.r0)

        # retire registered in the previous cycle
        retire = self.retire_reg
        new_commit_map = list(state.commit_map)
        new_tail = state.tail.copy()
        new_commit_head = state.commit_head.copy()
        new_list = list(state.free_list)
        frees = 0
        if retire is not None:
            for slot in retire:
                if slot.valid and slot.dst_valid:
                    new_commit_map[slot.dst] = slot.pdst
                    new_list[new_tail.index] = slot.old_pdst
                    new_tail = new_tail.step()
                    new_commit_head = new_commit_head.step()
                if slot.valid and slot.ckpt:
                    frees += 1

        new_spec_map = state.spec_map
        new_head = state.head
        new_ckpt_head = state.ckpt_head
        new_ckpt_tail = (state.ckpt_tail + frees) % 256
        new_checkpoints = dict(state.checkpoints)
        fresh_saves = []
        if renames:
            _, spec_map, head, ckpt_next, saves = renamed
            new_spec_map = spec_map
            new_head = head
            new_ckpt_head = ckpt_next
            for ident, saved_map, saved_head in saves:
                fresh_saves.append((ident, state.checkpoints.get(ident)))
                new_checkpoints[ident] = (saved_map, saved_head)

        # a restore accepted now leaves unsaved the last group's checkpoint with its lowest bit
        if accepted is not None:
            for ident, older in self.fresh_saves:
                if ident % 2 != accepted % 2:
                    continue
                if older is None:
                    new_checkpoints.pop(ident, None)
                else:
                    new_checkpoints[ident] = older

        # restore data of a restore accepted in the previous cycle
        if self.restore_pending is not None and not discard:
            if self.restore_pending not in state.checkpoints:
                raise ValueError(f"checkpoint {self.restore_pending} was never saved, so its restore is undefined")
            saved_map, saved_head = state.checkpoints[self.restore_pending]
            new_spec_map = list(saved_map)
            new_head = saved_head.copy()

        if accepted is not None:
            new_ckpt_head = (state.ckpt_tail + (accepted - state.ckpt_tail) % NUM_CKPTS + 1) % 256
        if flush_acts:
            new_spec_map = list(new_commit_map)
            new_head = new_commit_head.copy()
            new_ckpt_head = state.ckpt_head
            new_ckpt_tail = state.ckpt_head

        # R0, skid buffer and R2
        group_in = inputs.rn_in_slots if in_transfer else None
        r0, skid = self.r0, self.skid
        if renames:
            r0 = skid if skid is not None else group_in
            skid = None
        elif r0 is None:
            r0 = group_in
        elif group_in is not None:
            skid = group_in
        r2 = self.r2
        if renames:
            r2 = renamed[0]
        elif out_transfer:
            r2 = None
        if discard:
            r0 = skid = r2 = None

        # register file: write-backs of this cycle become visible to later reads
        read_now = []
        for port in range(8):
            if not inputs.rst_n:
                read_now.append(("zero", 0))
            elif inputs.rd_en[port]:
                addr = inputs.rd_addr[port]
                read_now.append(("read", self.regs.get(addr) if addr in self.written else None))
            else:
                read_now.append(None)
        returning = self.read_pipe[2]
        self.read_pipe = [read_now] + self.read_pipe[:2]
        for port in range(8):
            entry = returning[port] if returning is not None else None
            if entry is not None:
                self.rd_data[port] = entry[1]
        if inputs.rst_n:
            for port in range(6):
                if inputs.wb_valid[port]:
                    self.regs[inputs.wb_tag[port]] = inputs.wb_data[port]
                    self.written.add(inputs.wb_tag[port])
        else:
            self.written.clear()

        # the edge
        state.spec_map = new_spec_map
        state.commit_map = new_commit_map
        state.free_list = new_list
        state.head = new_head
        state.tail = new_tail
        state.commit_head = new_commit_head
        state.ckpt_head = new_ckpt_head
        state.ckpt_tail = new_ckpt_tail
        state.checkpoints = new_checkpoints
        self.restore_pending = accepted
        self.fresh_saves = fresh_saves
        acted = discard
        self.r0, self.skid, self.r2 = r0, skid, r2
        self.rn_in_ready = inputs.rst_n and skid is None and not acted and not self.hold_1
        self.hold_2 = self.hold_1
        self.hold_1 = acted
        self.retire_reg = list(inputs.retire) if inputs.rst_n else None
        if not inputs.rst_n:
            self.request_reg = None
        elif inputs.rs_flush:
            self.request_reg = ("flush", 0)
        elif inputs.rs_valid:
            self.request_reg = ("restore", inputs.rs_ckpt)
        else:
            self.request_reg = None
        if self.core_in_reset:
            state.reset()
            self.restore_pending = None
            self.fresh_saves = []
            self.hold_1 = self.hold_2 = False
        if not inputs.rst_n:
            self.r0 = self.skid = self.r2 = None
            self.rn_in_ready = False
        self.core_in_reset = not inputs.rst_n
        self.cycle += 1
        return outputs

    # debug port: the word a read sampled now returns
    def debug_read(self, address):
        state = self.state
        if address & 3:
            return 2, 0
        if self.core_in_reset:
            return 2, 0
        word = address >> 2
        if word < 32:
            return 0, state.spec_map[word]
        if word < 64:
            return 0, state.commit_map[word - 32]
        if address == 0x100:
            value = state.head.index | state.head.wrap << 7
            value |= state.tail.index << 8 | state.tail.wrap << 15
            value |= state.commit_head.index << 16 | state.commit_head.wrap << 23
            return 0, value
        if address == 0x104:
            value = state.free() | state.ckpt_head << 8 | state.ckpt_tail << 16
            return 0, value | state.in_use_count() << 24
        if address == 0x108:
            value = int(self.core_in_reset) | int(self.hold_1 or self.hold_2) << 1
            return 0, value | int(self.rn_in_ready) << 2 | int(self.r2 is not None) << 3
        if address == 0x10C:
            value = 0
            pointer = state.head.copy()
            for position in range(4):
                value |= state.free_list[pointer.index] << (8 * position)
                pointer = pointer.step()
            return 0, value
        if address == 0x110:
            return 0, IDENTIFICATION
        if 0x200 <= address < 0x200 + 4 * state.length:
            return 0, state.free_list[(address - 0x200) >> 2]
        return 3, 0
