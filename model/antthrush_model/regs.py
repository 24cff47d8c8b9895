# ---------------------------------------------------------------------------
# regs.py : host register map and access rules
# ---------------------------------------------------------------------------

from dataclasses import dataclass

LANES = 4
REVISION = 1
SECOND_PEAK_REVISION = 2
CHIP_ID = 0x414E5431
JOB_ENTRIES = 16
CELL_SLOTS = 8
SOFT_RESET_CYCLES = 256

# Access classes, also the codes of the register table for the testbench
UNLISTED = 0
READ_ONLY = 1
READ_WRITE = 2
WRITE_ONLY = 3
MIXED = 4

CLASS_NAMES = {
    UNLISTED: "unlisted",
    READ_ONLY: "RO",
    READ_WRITE: "RW",
    WRITE_ONLY: "WO",
    MIXED: "mixed",
}


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    access: int
    reset: int = 0
    stored: int = 0
    clear: int = 0
    refused_while_busy: bool = False


# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ID = 0x00
CONFIG = 0x01
CTRL = 0x02
COMMAND = 0x03
STATUS = 0x04
IRQ_STATUS = 0x05
IRQ_ENABLE = 0x06
CAPTURE_TIME = 0x07
TWIDDLE_INDEX = 0x08
TWIDDLE_DATA = 0x09
CELL_CYCLES = 0x0A
ROUND_CYCLES = 0x0B
CODE_EXPONENT = 0x0C
L1_CODE_RATE = 0x10
L5_CODE_RATE = 0x11
L1_CARRIER_RATE = 0x12
L5_CARRIER_RATE = 0x13
L1_CODE_BASE = 0x14
L1_CODE_STEP = 0x15
L5_CODE_BASE = 0x16
L5_CODE_STEP = 0x17
L1_PHASE_BASE = 0x18
L1_PHASE_STEP = 0x19
L5_PHASE_BASE = 0x1A
L5_PHASE_STEP = 0x1B
L1_STATE = 0x1C
L5_STATE = 0x1D
L5_CHIP = 0x1E
L5_XB_INIT = 0x1F
LANE_SCORE = 0x20
BEST_LANE = 0x2C
BEST_SCORE = 0x2D
JOB = 0x40
PEAK_INDEX = 0x60
PEAK_POWER = 0x61
POWER_MEAN = 0x62
EXPONENT = 0x63
SECOND_INDEX = 0x50
SECOND_POWER = 0x51

# CTRL fields
FE_EN = 1 << 0
SOFT_RESET = 1 << 31

# STATUS fields
BUSY = 1 << 0
CAPTURED = 1 << 1
LOCK_LOST = 1 << 2
JOB_ERROR = 1 << 3
START_REFUSED = 1 << 4
WRITE_REFUSED = 1 << 5
JOB_INDEX_SHIFT = 8
JOB_INDEX_MASK = 0xF << JOB_INDEX_SHIFT
STATUS_FLAGS = LOCK_LOST | JOB_ERROR | START_REFUSED | WRITE_REFUSED

# IRQ_STATUS fields
LIST_DONE = 1 << 0
ERROR = 1 << 1

# Job opcodes
END = 0
CAPTURE = 1
CODE = 2
CELL = 3
REFINE = 4

# SPI status byte
STATUS_MARKER = 0b101 << 5
STATUS_BUSY = 1 << 2
STATUS_REFUSED = 1 << 1
STATUS_IN_RESET = 1 << 0

LANE_REGISTERS = range(0x10, 0x20)


def build_map(lanes=LANES, revision=REVISION):
    table = [
        Register(ID, "ID", READ_ONLY, reset=CHIP_ID),
        Register(CONFIG, "CONFIG", READ_ONLY, reset=(revision << 8) | lanes),
        Register(CTRL, "CTRL", MIXED, stored=FE_EN),
        Register(COMMAND, "COMMAND", WRITE_ONLY),
        Register(STATUS, "STATUS", MIXED, clear=STATUS_FLAGS),
        Register(IRQ_STATUS, "IRQ_STATUS", MIXED, clear=LIST_DONE | ERROR),
        Register(IRQ_ENABLE, "IRQ_ENABLE", READ_WRITE, stored=0x3),
        Register(CAPTURE_TIME, "CAPTURE_TIME", READ_ONLY),
        Register(TWIDDLE_INDEX, "TWIDDLE_INDEX", READ_WRITE, stored=0x7FF),
        Register(TWIDDLE_DATA, "TWIDDLE_DATA", WRITE_ONLY, refused_while_busy=True),
        Register(CELL_CYCLES, "CELL_CYCLES", READ_ONLY),
        Register(ROUND_CYCLES, "ROUND_CYCLES", READ_ONLY),
        Register(CODE_EXPONENT, "CODE_EXPONENT", READ_ONLY),
    ]
    lane_fields = [
        ("L1_CODE_RATE", 0xFFFFFFFF),
        ("L5_CODE_RATE", 0xFFFFFFFF),
        ("L1_CARRIER_RATE", 0xFFFFFFFF),
        ("L5_CARRIER_RATE", 0xFFFFFFFF),
        ("L1_CODE_BASE", 0xFFFFFFFF),
        ("L1_CODE_STEP", 0xFFFFFFFF),
        ("L5_CODE_BASE", 0xFFFFFFFF),
        ("L5_CODE_STEP", 0xFFFFFFFF),
        ("L1_PHASE_BASE", 0xFFFFFFFF),
        ("L1_PHASE_STEP", 0xFFFFFFFF),
        ("L5_PHASE_BASE", 0xFFFFFFFF),
        ("L5_PHASE_STEP", 0xFFFFFFFF),
        ("L1_STATE", (1 << 20) - 1),
        ("L5_STATE", (1 << 26) - 1),
        ("L5_CHIP", (1 << 17) - 1),
        ("L5_XB_INIT", (1 << 13) - 1),
    ]
    for offset, (name, stored) in enumerate(lane_fields):
        table.append(Register(0x10 + offset, name, READ_WRITE, stored=stored,
                              refused_while_busy=True))
    for lane in range(lanes):
        table.append(Register(LANE_SCORE + lane, f"LANE_SCORE[{lane}]", READ_ONLY))
    table.append(Register(BEST_LANE, "BEST_LANE", READ_ONLY))
    table.append(Register(BEST_SCORE, "BEST_SCORE", READ_ONLY))
    for entry in range(JOB_ENTRIES):
        table.append(Register(JOB + entry, f"JOB[{entry}]", READ_WRITE, stored=0xFFFFFFFF,
                              refused_while_busy=True))
    for cell in range(CELL_SLOTS):
        for offset, name in enumerate(("PEAK_INDEX", "PEAK_POWER", "POWER_MEAN", "EXPONENT")):
            table.append(Register(PEAK_INDEX + 4 * cell + offset, f"{name}[{cell}]", READ_ONLY))
    if revision >= SECOND_PEAK_REVISION:
        for cell in range(CELL_SLOTS):
            table.append(Register(SECOND_INDEX + 2 * cell, f"SECOND_INDEX[{cell}]", READ_ONLY))
            table.append(Register(SECOND_POWER + 2 * cell, f"SECOND_POWER[{cell}]", READ_ONLY))
    registers = {register.address: register for register in table}
    for address in range(0x80):
        if address not in registers:
            registers[address] = Register(address, f"unlisted 0x{address:02X}", UNLISTED)
    return registers


# ---------------------------------------------------------------------------
# Host view of the register file
# ---------------------------------------------------------------------------

class RegisterFile:
    """Register state as the host sees it between jobs.

    Result registers are set by the job model through set_result; the host
    side applies the write rules of the specification, including refusals
    while a job list runs.
    """

    def __init__(self, lanes=LANES, revision=REVISION):
        self.lanes = lanes
        self.map = build_map(lanes, revision)
        self.reset()

    def reset(self):
        self.values = {address: register.reset for address, register in self.map.items()}
        self.busy = False
        self.irq_status = 0

    def set_result(self, address, value):
        self.values[address] = value & 0xFFFFFFFF

    def raise_flag(self, flag):
        status = self.values[STATUS]
        if flag & STATUS_FLAGS and not status & flag:
            self.irq_status |= ERROR
        self.values[STATUS] = status | flag

    def set_job_index(self, index):
        status = self.values[STATUS] & ~JOB_INDEX_MASK
        self.values[STATUS] = status | (index << JOB_INDEX_SHIFT)

    def read(self, address):
        if address == STATUS:
            return (self.values[STATUS] & ~BUSY) | (BUSY if self.busy else 0)
        if address == IRQ_STATUS:
            return self.irq_status
        register = self.map[address]
        if register.access in (UNLISTED, WRITE_ONLY):
            return 0
        return self.values[address]

    def host_irq(self):
        return bool(self.irq_status & self.values[IRQ_ENABLE])

    def write(self, address, data):
        """Apply one host write. Returns the action the job side must take."""
        data &= 0xFFFFFFFF
        register = self.map[address]
        if register.refused_while_busy and self.busy:
            self.raise_flag(WRITE_REFUSED)
            return None
        if address == CTRL:
            if data & SOFT_RESET:
                self.reset()
                return "soft_reset"
            self.values[CTRL] = data & FE_EN
            return None
        if address == COMMAND:
            if not data & 1:
                return None
            if self.busy:
                self.raise_flag(START_REFUSED)
                return None
            return "start"
        if address == STATUS:
            self.values[STATUS] &= ~(data & STATUS_FLAGS)
            return None
        if address == IRQ_STATUS:
            self.irq_status &= ~(data & (LIST_DONE | ERROR))
            return None
        if address == TWIDDLE_DATA:
            index = self.values[TWIDDLE_INDEX]
            self.values[TWIDDLE_INDEX] = (index + 1) & 0x7FF
            return ("twiddle", index, data)
        if register.access == READ_WRITE:
            self.values[address] = data & register.stored
        return None


def register_table(lanes=LANES, revision=REVISION):
    """Rows of (address, class, reset value, read-back mask) for every address."""
    rows = []
    for address, register in sorted(build_map(lanes, revision).items()):
        rows.append((address, register.access, register.reset, register.stored))
    return rows
