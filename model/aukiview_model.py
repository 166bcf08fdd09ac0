# Aukiview-VPU reference model

from dataclasses import dataclass, field

SIZE = 16
TILES = 64
TILE_COLUMNS = 8
PROGRAM_WORDS = 512
MASK32 = (1 << 32) - 1
MASK16 = (1 << 16) - 1

# A bit plane holds one bit of every PE: bit 16 * row + column.
FULL = (1 << SIZE * SIZE) - 1
ROW_BITS = [MASK16 << SIZE * row for row in range(SIZE)]
COLUMN_BITS = [sum(1 << SIZE * row + column for row in range(SIZE)) for column in range(SIZE)]
NOT_WEST_EDGE = FULL & ~COLUMN_BITS[0]
NOT_EAST_EDGE = FULL & ~COLUMN_BITS[SIZE - 1]

# Budgeted cycle counts
CYCLES_WAIT_TILE = 3
CYCLES_LOAD_TILE = 40
CYCLES_LOAD_MODEL = 24
CYCLES_TAKEN_BRANCH = 2
TILE_BUDGET = 1093
TILE_LOAD_BUDGET = 64

# Word 7 bit of every record whose band lost a row
RECORD_ROW_LOST = 1 << 7

CLASS_NONE, CLASS_SUM, CLASS_SEQUENCER, CLASS_LOAD = range(4)
KIND_ALL, KIND_ROW, KIND_SAD, KIND_CONTROL = range(4)
CONTROL_CLEAR, CONTROL_STORE, CONTROL_RECORD = range(3)
OP_NOP, OP_JUMP, OP_LOOP, OP_ENDLOOP, OP_WAIT_TILE, OP_HALT = range(6)
SEL_MEM, SEL_NORTH, SEL_EAST, SEL_SOUTH, SEL_WEST, SEL_THRESHOLD, SEL_MASK, SEL_ZERO = range(8)
DEST_NONE, DEST_MEM, DEST_MASK, DEST_CARRY = range(4)


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Instruction:
    word: int
    a_addr: int
    b_addr: int
    b_sel: int
    lut: int
    invert_b: int
    xor_mask: int
    d_addr: int
    dest: int
    carry_write: int
    masked: int
    op_class: int
    operation: int

    def bits(self, high, low):
        return self.operation >> (low - 32) & ((1 << high - low + 1) - 1)

    # summing
    kind = property(lambda self: self.bits(45, 44))
    shift = property(lambda self: self.bits(43, 41))
    row = property(lambda self: self.bits(40, 37))

    # sequencer
    op = property(lambda self: self.bits(45, 43))
    counter = property(lambda self: self.bits(42, 42))
    value = property(lambda self: self.bits(40, 32))

    # load
    source = property(lambda self: self.bits(45, 45))
    plane_mode = property(lambda self: self.bits(44, 44))
    model = property(lambda self: self.bits(43, 40))
    plane = property(lambda self: self.bits(39, 37))
    base = property(lambda self: self.bits(36, 32))


def decode(word):
    return Instruction(
        word=word,
        a_addr=word & 0x1F,
        b_addr=word >> 5 & 0x1F,
        b_sel=word >> 10 & 0x7,
        lut=word >> 13 & 0xFF,
        invert_b=word >> 21 & 1,
        xor_mask=word >> 22 & 1,
        d_addr=word >> 23 & 0x1F,
        dest=word >> 28 & 0x3,
        carry_write=word >> 30 & 1,
        masked=word >> 31 & 1,
        op_class=word >> 46 & 0x3,
        operation=word >> 32 & 0x3FFF)


def read_image(path):
    """Read a $readmemh program image, one 48-bit word a line."""
    words = []
    with open(path) as image:
        for number, line in enumerate(image, start=1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                word = int(text, 16)
            except ValueError:
                raise ModelError(f"{path}:{number}: not a hex word: {text!r}")
            if word >> 48:
                raise ModelError(f"{path}:{number}: wider than 48 bits")
            words.append(word)
    if len(words) > PROGRAM_WORDS:
        raise ModelError(f"{path}: {len(words)} words, more than {PROGRAM_WORDS}")
    return words


def bit_planes(pixels):
    """The eight bit planes of a 16 x 16 tile."""
    planes = [0] * 8
    for row in range(SIZE):
        for column in range(SIZE):
            value = pixels[row][column]
            if not 0 <= value <= 255:
                raise ModelError(f"pixel {value} at row {row} column {column} is not a byte")
            for bit in range(8):
                if value >> bit & 1:
                    planes[bit] |= 1 << SIZE * row + column
    return planes


def tile_pixels(image, tile):
    band, column = divmod(tile, TILE_COLUMNS)
    return [list(image[SIZE * band + row][SIZE * column:SIZE * column + SIZE])
            for row in range(SIZE)]


class PeArray:
    def __init__(self, mem_depth):
        if not 12 <= mem_depth <= 20:
            raise ModelError(f"MEM_DEPTH {mem_depth} is outside 12 to 20")
        self.mem_depth = mem_depth
        self.memory = [0] * mem_depth
        self.mask = 0
        self.carry = 0

    def read(self, address):
        return self.memory[address] if address < self.mem_depth else 0

    def write(self, address, plane):
        if address < self.mem_depth:
            self.memory[address] = plane

    def operand_b(self, instruction, a, thresholds):
        select = instruction.b_sel
        if select == SEL_MEM:
            return self.read(instruction.b_addr)
        if select == SEL_NORTH:
            return a << SIZE & FULL
        if select == SEL_EAST:
            return a >> 1 & NOT_EAST_EDGE
        if select == SEL_SOUTH:
            return a >> SIZE
        if select == SEL_WEST:
            return a << 1 & NOT_WEST_EDGE
        if select == SEL_THRESHOLD:
            threshold = thresholds[instruction.b_addr >> 3]
            return FULL if threshold >> (instruction.b_addr & 7) & 1 else 0
        if select == SEL_MASK:
            return self.mask
        return 0

    def execute(self, instruction, thresholds):
        """Run the PE fields on every PE and return the result plane R."""
        a = self.read(instruction.a_addr)
        b = self.operand_b(instruction, a, thresholds)

        # Mask xor and invert
        x = self.mask if instruction.xor_mask else 0
        a ^= x
        b ^= x ^ (FULL if instruction.invert_b else 0)
        c = self.carry

        # Look-up table and majority
        result = 0
        for index in range(8):
            if instruction.lut >> index & 1:
                result |= ((a if index & 4 else ~a) & (b if index & 2 else ~b)
                           & (c if index & 1 else ~c))
        result &= FULL
        majority = (a & b) | (a & c) | (b & c)

        # Writes, all from the state before the cycle
        enable = self.mask if instruction.masked else FULL
        carry = self.carry
        if instruction.dest == DEST_MEM:
            old = self.read(instruction.d_addr)
            self.write(instruction.d_addr, old & ~enable | result & enable)
        elif instruction.dest == DEST_MASK:
            self.mask = result
        elif instruction.dest == DEST_CARRY:
            carry = carry & ~enable | result & enable
        if instruction.carry_write and instruction.dest != DEST_CARRY:
            carry = carry & ~enable | majority & enable
        self.carry = carry
        return result

    def load(self, planes, plane_mode, plane, base):
        if plane_mode:
            self.write(base, planes[plane])
        else:
            for bit in range(8):
                self.write(base + bit, planes[bit])


def column_counts(result, rows):
    return [(result & rows & column).bit_count() for column in COLUMN_BITS]


@dataclass
class Accumulators:
    m00: int = 0
    m10: int = 0
    m20: int = 0
    m01: int = 0
    m11: int = 0
    m02: int = 0
    sad: int = 0
    slots: list = field(default_factory=lambda: [0] * SIZE)
    matched: int = 0
    best_model: int = 0
    best_sad: int = 0

    def add(self, kind, shift, row, counts):
        s0 = sum(counts)
        s1 = sum(x * count for x, count in enumerate(counts))
        s2 = sum(x * x * count for x, count in enumerate(counts))
        if kind == KIND_ALL:
            self.m00 = self.m00 + (s0 << shift) & MASK32
            self.m10 = self.m10 + (s1 << shift) & MASK32
            self.m20 = self.m20 + (s2 << shift) & MASK32
        elif kind == KIND_ROW:
            self.m01 = self.m01 + (row * s0 << shift) & MASK32
            self.m11 = self.m11 + (row * s1 << shift) & MASK32
            self.m02 = self.m02 + (row * row * s0 << shift) & MASK32
        elif kind == KIND_SAD:
            self.sad = self.sad + (s0 << shift) & MASK32

    def store(self, slot):
        value = self.sad & MASK16
        self.slots[slot] = value
        if (self.matched == 0 or value < self.best_sad
                or value == self.best_sad and slot < self.best_model):
            self.best_model, self.best_sad = slot, value
        self.matched = self.matched + 1 & 0x1F
        self.sad = 0

    def record(self, tile, frame, row_lost=False):
        slot_words = [sum(self.slots[4 * word + n] << 16 * n for n in range(4))
                      for word in range(4)]
        last = (tile & 0x3F | (frame & 0xFF) << 8 | self.matched << 16
                | self.best_sad << 32 | self.best_model << 56)
        if row_lost:
            last |= RECORD_ROW_LOST
        return [self.m00 | self.m10 << 32, self.m01 | self.m20 << 32,
                self.m11 | self.m02 << 32, *slot_words, last]


@dataclass
class TileRun:
    tile: int
    cycles: int = 0
    load_cycles: int = 0
    tile_load_cycles: int = 0
    instructions: int = 0
    squashed: int = 0


@dataclass
class FrameResult:
    records: list
    tiles: list
    halted: bool = False

    @property
    def cycles(self):
        return [tile.cycles for tile in self.tiles]


class Chip:
    """Sequencer, loader, PE array and accumulators of one chip."""

    def __init__(self, program, mem_depth=16, models=None, thresholds=(128, 128, 128, 128),
                 program_start=0, release_1_0=False):
        self.program = [decode(word) for word in program]
        self.release_1_0 = release_1_0
        self.lost_bands = set()
        self.array = PeArray(mem_depth)
        self.accumulators = Accumulators()
        self.thresholds = tuple(thresholds)
        self.model_planes = [bit_planes(model) for model in (models or [])]
        self.pc = program_start
        self.loop_count = [0, 0]
        self.loop_start = [0, 0]
        self.tile = -1
        self.frame = -1
        self.halted = False

    def set_models(self, models):
        self.model_planes = [bit_planes(model) for model in models]

    def run_frame(self, image, thresholds=None, tiles=TILES, cycle_limit=200_000, lost_rows=()):
        """Run one frame; returns the records written and each tile's cycles.

        lost_rows are the rows given up in this frame. The records of their bands
        carry the row-lost bit, except in release 1.0, which has none.
        """
        if len(image) != 128 or any(len(row) != 128 for row in image):
            raise ModelError("an image is 128 rows of 128 pixels")
        if any(not 0 <= row < 128 for row in lost_rows):
            raise ModelError(f"lost rows {list(lost_rows)} are not all rows of a frame")
        self.lost_bands = set() if self.release_1_0 else {row // SIZE for row in lost_rows}
        if thresholds is not None:
            self.thresholds = tuple(thresholds)
        tile_planes = [bit_planes(tile_pixels(image, tile)) for tile in range(TILES)]
        self.frame += 1
        records, runs = [], []
        started = 0

        while not self.halted:
            if not 0 <= self.pc < len(self.program):
                raise ModelError(f"program counter {self.pc} is outside the program")
            instruction = self.program[self.pc]
            waits = (instruction.op_class == CLASS_SEQUENCER
                     and instruction.op == OP_WAIT_TILE)

            # Start the next tile
            if waits:
                if started == tiles:
                    break
                self.tile = started
                runs.append(TileRun(started))
                started += 1
            if not runs:
                raise ModelError(f"instruction at {self.pc} runs before the first WAIT_TILE")
            run = runs[-1]
            if run.cycles > cycle_limit:
                raise ModelError(f"tile {run.tile} runs past {cycle_limit} cycles")

            run.instructions += 1
            run.cycles += self.step(instruction, tile_planes, records, run)

        if started < tiles:
            raise ModelError(f"program halted after {started} of {tiles} tiles")
        return FrameResult(records, runs, self.halted)

    def step(self, instruction, tile_planes, records, run):
        """Execute one instruction and return its cycles."""
        following = self.pc + 1 & PROGRAM_WORDS - 1

        # Loads
        if instruction.op_class == CLASS_LOAD:
            if instruction.source == 0:
                planes, cycles = tile_planes[self.tile], CYCLES_LOAD_TILE
                run.tile_load_cycles += cycles
            else:
                if instruction.model >= len(self.model_planes):
                    raise ModelError(f"model {instruction.model} is not loaded")
                planes, cycles = self.model_planes[instruction.model], CYCLES_LOAD_MODEL
            self.array.load(planes, instruction.plane_mode, instruction.plane, instruction.base)
            run.load_cycles += cycles
            self.pc = following
            return cycles

        result = self.array.execute(instruction, self.thresholds)

        # Summing
        if instruction.op_class == CLASS_SUM:
            kind = instruction.kind
            if kind == KIND_CONTROL:
                if instruction.shift == CONTROL_CLEAR:
                    self.accumulators = Accumulators()
                elif instruction.shift == CONTROL_STORE:
                    self.accumulators.store(instruction.row)
                elif instruction.shift == CONTROL_RECORD:
                    row_lost = self.tile // TILE_COLUMNS in self.lost_bands
                    records.append(self.accumulators.record(self.tile, self.frame, row_lost))
            else:
                rows = ROW_BITS[instruction.row] if kind == KIND_ROW else FULL
                self.accumulators.add(kind, instruction.shift, instruction.row,
                                      column_counts(result, rows))

        # Sequencer
        self.pc = following
        if instruction.op_class != CLASS_SEQUENCER:
            return 1
        op, counter = instruction.op, instruction.counter
        if op == OP_JUMP:
            self.pc = instruction.value
        elif op == OP_LOOP:
            self.loop_count[counter] = instruction.value
            self.loop_start[counter] = following
        elif op == OP_ENDLOOP and self.loop_count[counter]:
            self.loop_count[counter] -= 1
            self.pc = self.loop_start[counter]
        elif op == OP_WAIT_TILE:
            return CYCLES_WAIT_TILE
        elif op == OP_HALT:
            self.halted = True
        if self.pc != following:
            run.squashed += 1
            return CYCLES_TAKEN_BRANCH
        return 1


def run_frame(program, image, models, thresholds=(128, 128, 128, 128), mem_depth=16,
              tiles=TILES, lost_rows=(), release_1_0=False):
    """Run one frame from reset; returns a FrameResult."""
    chip = Chip(program, mem_depth, models, thresholds, release_1_0=release_1_0)
    return chip.run_frame(image, tiles=tiles, lost_rows=lost_rows)
