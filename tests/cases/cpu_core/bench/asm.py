#!/usr/bin/env python3
"""Assembler and instruction-set model for the cpu_core testbench program."""

import argparse
import pathlib

DATA_BASE = 0x1000
RESULT_BASE = 0x3000
SETS = 64
LINE_WORDS = 4
SCRATCH_REGISTER = 14
ECALL = 0x00000073
EBREAK = 0x00100073

OPCODES = {
    "load": 0b0000011, "misc": 0b0001111, "imm": 0b0010011, "auipc": 0b0010111,
    "imm32": 0b0011011, "store": 0b0100011, "op": 0b0110011, "lui": 0b0110111,
    "op32": 0b0111011, "branch": 0b1100011, "jalr": 0b1100111, "jal": 0b1101111,
    "system": 0b1110011,
}


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def sign(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class Assembler:
    def __init__(self, xlen):
        self.xlen = xlen
        self.items = []
        self.labels = {}

    @property
    def here(self):
        return 4 * len(self.items)

    def label(self, name):
        self.labels[name] = self.here

    def emit(self, encode):
        self.items.append(encode)

    def words(self):
        return [encode(4 * index) if callable(encode) else encode
                for index, encode in enumerate(self.items)]

    # formats
    def r_type(self, opcode, funct3, funct7, rd, rs1, rs2):
        self.emit(funct7 << 25 | rs2 << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | OPCODES[opcode])

    def i_type(self, opcode, funct3, rd, rs1, imm):
        assert -2048 <= imm < 2048, imm
        self.emit((imm & 0xfff) << 20 | rs1 << 15 | funct3 << 12 | rd << 7 | OPCODES[opcode])

    def s_type(self, funct3, rs2, rs1, imm):
        assert -2048 <= imm < 2048, imm
        imm &= 0xfff
        self.emit(bits(imm, 11, 5) << 25 | rs2 << 20 | rs1 << 15 | funct3 << 12
                  | bits(imm, 4, 0) << 7 | OPCODES["store"])

    def branch(self, funct3, rs1, rs2, target):
        def encode(pc):
            offset = (self.labels[target] - pc) & 0x1fff
            return (bits(offset, 12, 12) << 31 | bits(offset, 10, 5) << 25 | rs2 << 20 | rs1 << 15
                    | funct3 << 12 | bits(offset, 4, 1) << 8 | bits(offset, 11, 11) << 7
                    | OPCODES["branch"])
        self.emit(encode)

    def jal(self, rd, target):
        def encode(pc):
            offset = (self.labels[target] - pc) & 0x1fffff
            return (bits(offset, 20, 20) << 31 | bits(offset, 10, 1) << 21 | bits(offset, 11, 11) << 20
                    | bits(offset, 19, 12) << 12 | rd << 7 | OPCODES["jal"])
        self.emit(encode)

    # instructions
    def lui(self, rd, imm20): self.emit((imm20 & 0xfffff) << 12 | rd << 7 | OPCODES["lui"])
    def auipc(self, rd, imm20): self.emit((imm20 & 0xfffff) << 12 | rd << 7 | OPCODES["auipc"])
    def jalr(self, rd, rs1, imm): self.i_type("jalr", 0, rd, rs1, imm)
    def beq(self, a, b, t): self.branch(0, a, b, t)
    def bne(self, a, b, t): self.branch(1, a, b, t)
    def blt(self, a, b, t): self.branch(4, a, b, t)
    def bge(self, a, b, t): self.branch(5, a, b, t)
    def bltu(self, a, b, t): self.branch(6, a, b, t)
    def bgeu(self, a, b, t): self.branch(7, a, b, t)
    def lb(self, rd, rs1, imm): self.i_type("load", 0, rd, rs1, imm)
    def lh(self, rd, rs1, imm): self.i_type("load", 1, rd, rs1, imm)
    def lw(self, rd, rs1, imm): self.i_type("load", 2, rd, rs1, imm)
    def ld(self, rd, rs1, imm): self.i_type("load", 3, rd, rs1, imm)
    def lbu(self, rd, rs1, imm): self.i_type("load", 4, rd, rs1, imm)
    def lhu(self, rd, rs1, imm): self.i_type("load", 5, rd, rs1, imm)
    def lwu(self, rd, rs1, imm): self.i_type("load", 6, rd, rs1, imm)
    def sb(self, rs2, rs1, imm): self.s_type(0, rs2, rs1, imm)
    def sh(self, rs2, rs1, imm): self.s_type(1, rs2, rs1, imm)
    def sw(self, rs2, rs1, imm): self.s_type(2, rs2, rs1, imm)
    def sd(self, rs2, rs1, imm): self.s_type(3, rs2, rs1, imm)
    def addi(self, rd, rs1, imm): self.i_type("imm", 0, rd, rs1, imm)
    def slti(self, rd, rs1, imm): self.i_type("imm", 2, rd, rs1, imm)
    def sltiu(self, rd, rs1, imm): self.i_type("imm", 3, rd, rs1, imm)
    def xori(self, rd, rs1, imm): self.i_type("imm", 4, rd, rs1, imm)
    def ori(self, rd, rs1, imm): self.i_type("imm", 6, rd, rs1, imm)
    def andi(self, rd, rs1, imm): self.i_type("imm", 7, rd, rs1, imm)
    def slli(self, rd, rs1, shamt): self.i_type("imm", 1, rd, rs1, shamt)
    def srli(self, rd, rs1, shamt): self.i_type("imm", 5, rd, rs1, shamt)
    def srai(self, rd, rs1, shamt): self.i_type("imm", 5, rd, rs1, shamt | 0x400)
    def addiw(self, rd, rs1, imm): self.i_type("imm32", 0, rd, rs1, imm)
    def slliw(self, rd, rs1, shamt): self.i_type("imm32", 1, rd, rs1, shamt)
    def srliw(self, rd, rs1, shamt): self.i_type("imm32", 5, rd, rs1, shamt)
    def sraiw(self, rd, rs1, shamt): self.i_type("imm32", 5, rd, rs1, shamt | 0x400)
    def add(self, rd, a, b): self.r_type("op", 0, 0, rd, a, b)
    def sub(self, rd, a, b): self.r_type("op", 0, 0x20, rd, a, b)
    def sll(self, rd, a, b): self.r_type("op", 1, 0, rd, a, b)
    def slt(self, rd, a, b): self.r_type("op", 2, 0, rd, a, b)
    def sltu(self, rd, a, b): self.r_type("op", 3, 0, rd, a, b)
    def xor(self, rd, a, b): self.r_type("op", 4, 0, rd, a, b)
    def srl(self, rd, a, b): self.r_type("op", 5, 0, rd, a, b)
    def sra(self, rd, a, b): self.r_type("op", 5, 0x20, rd, a, b)
    def or_(self, rd, a, b): self.r_type("op", 6, 0, rd, a, b)
    def and_(self, rd, a, b): self.r_type("op", 7, 0, rd, a, b)
    def mul(self, rd, a, b): self.r_type("op", 0, 1, rd, a, b)
    def addw(self, rd, a, b): self.r_type("op32", 0, 0, rd, a, b)
    def subw(self, rd, a, b): self.r_type("op32", 0, 0x20, rd, a, b)
    def sllw(self, rd, a, b): self.r_type("op32", 1, 0, rd, a, b)
    def srlw(self, rd, a, b): self.r_type("op32", 5, 0, rd, a, b)
    def sraw(self, rd, a, b): self.r_type("op32", 5, 0x20, rd, a, b)
    def mulw(self, rd, a, b): self.r_type("op32", 0, 1, rd, a, b)
    def fence(self): self.emit(0x0000000f)
    def ecall(self): self.emit(ECALL)
    def ebreak(self): self.emit(EBREAK)
    def word(self, value): self.emit(value)

    def li(self, rd, value):
        value = sign(value, 32)
        low = sign(value, 12)
        high = ((value - low) >> 12) & 0xfffff
        if high:
            self.lui(rd, high)
            if low:
                if self.xlen == 64:
                    self.addiw(rd, rd, low)
                else:
                    self.addi(rd, rd, low)
        else:
            self.addi(rd, 0, low)


def workload(xlen):
    """The testbench program. It writes every data word before it reads it, so that a
    run restarted by a core reset makes the same bus writes again."""
    a = Assembler(xlen)
    width = xlen // 8
    way = SETS * LINE_WORDS * width
    load, store = (a.ld, a.sd) if xlen == 64 else (a.lw, a.sw)
    log_width = width.bit_length() - 1

    # constants and back-to-back bypasses, no stores yet
    a.li(1, DATA_BASE)
    a.li(2, RESULT_BASE)
    a.addi(3, 0, 16)
    a.li(4, 0x1234567)
    a.addi(5, 0, 7)
    a.add(6, 4, 5)
    a.sub(7, 6, 5)
    a.xor(8, 7, 6)
    a.slli(9, 8, 3)
    a.srli(10, 9, 2)
    a.srai(11, 4, 4)
    a.or_(12, 10, 11)
    a.and_(13, 12, 6)
    a.sltu(9, 5, 4)
    a.slt(10, 4, 5)
    a.slti(11, 5, -1)
    a.sltiu(12, 5, -1)
    a.xori(8, 8, -1)
    a.ori(13, 13, 0x70)
    a.andi(7, 7, 0x3f0)
    a.auipc(11, 1)
    a.lui(12, 0xfedcb)
    a.sra(10, 12, 5)
    a.srl(9, 12, 5)
    a.sll(8, 4, 5)

    # fill an array: A[i] = i * c + i, the product feeding the store
    a.addi(5, 0, 0)
    a.label("fill")
    a.slli(7, 5, log_width)
    a.add(7, 7, 1)
    a.mul(8, 5, 4)
    a.add(8, 8, 5)
    store(8, 7, 0)
    a.addi(5, 5, 1)
    a.blt(5, 3, "fill")

    # sum it back, each load used at once
    a.addi(5, 0, 0)
    a.addi(6, 0, 0)
    a.add(7, 1, 0)
    a.label("sum")
    load(8, 7, 0)
    a.add(6, 6, 8)
    a.addi(7, 7, width)
    a.addi(5, 5, 1)
    a.bne(5, 3, "sum")
    store(6, 2, 0)

    # multiply chain
    a.addi(5, 0, 0)
    a.addi(6, 0, 1)
    a.addi(9, 0, 10)
    a.label("product")
    a.addi(7, 5, 3)
    a.mul(6, 6, 7)
    a.add(6, 6, 5)
    a.mul(10, 6, 6)
    a.xor(6, 6, 10)
    a.addi(5, 5, 1)
    a.bltu(5, 9, "product")
    store(6, 2, width)
    if xlen == 64:
        a.mulw(10, 6, 4)
        a.addw(11, 10, 4)
        a.subw(12, 11, 6)
        a.sllw(13, 12, 5)
        a.srlw(10, 13, 5)
        a.sraw(11, 13, 5)
        a.addiw(12, 11, -5)
        a.slliw(13, 12, 7)
        a.srliw(10, 13, 3)
        a.sraiw(11, 13, 3)
        a.sd(10, 2, 2 * width)
        a.sd(11, 2, 3 * width)
    else:
        a.mul(10, 6, 4)
        a.sw(10, 2, 2 * width)
        a.sw(6, 2, 3 * width)

    # byte and halfword lanes
    a.li(8, 0x8091a2b3)
    a.sw(8, 2, 4 * width)
    a.sb(4, 2, 4 * width + 1)
    a.sh(4, 2, 4 * width + 2)
    a.sw(5, 2, 4 * width + 4)
    a.lb(9, 2, 4 * width + 1)
    a.lbu(10, 2, 4 * width + 3)
    a.lh(11, 2, 4 * width + 2)
    a.lhu(12, 2, 4 * width)
    a.lw(13, 2, 4 * width)
    a.add(9, 9, 10)
    a.add(9, 9, 11)
    a.add(9, 9, 12)
    a.add(9, 9, 13)
    if xlen == 64:
        a.lwu(10, 2, 4 * width)
        a.add(9, 9, 10)
    store(9, 2, 5 * width)

    # three lines of one set, so the ways fill and evict
    a.li(7, DATA_BASE + way)
    a.li(8, DATA_BASE + 2 * way)
    a.addi(10, 0, 0x55)
    store(10, 7, 0)
    store(10, 8, width)
    load(11, 7, 0)
    load(12, 8, width)
    load(13, 1, 0)
    load(9, 1, width)
    a.add(11, 11, 12)
    a.add(11, 11, 13)
    store(11, 1, 0)
    load(12, 7, 0)
    load(13, 1, 0)
    a.add(12, 12, 13)
    load(13, 8, width)
    a.add(12, 12, 13)
    store(12, 2, 6 * width)

    # every branch kind, a call and a return
    a.addi(5, 0, -3)
    a.addi(6, 0, 4)
    a.addi(9, 0, 0)
    a.beq(5, 6, "skip_beq")
    a.addi(9, 9, 1)
    a.label("skip_beq")
    a.bne(5, 5, "skip_bne")
    a.addi(9, 9, 2)
    a.label("skip_bne")
    a.bge(5, 6, "skip_bge")
    a.addi(9, 9, 4)
    a.label("skip_bge")
    a.bgeu(5, 6, "skip_bgeu")
    a.addi(9, 9, 8)
    a.label("skip_bgeu")
    a.blt(6, 5, "skip_blt")
    a.addi(9, 9, 16)
    a.label("skip_blt")
    a.jal(1, "function")
    a.addi(9, 9, 64)
    store(9, 2, 7 * width)
    a.li(1, DATA_BASE)
    a.fence()
    a.ecall()

    a.label("stop")

    a.label("function")
    a.addi(9, 9, 32)
    a.add(10, 9, 9)
    a.jalr(0, 1, 0)
    return a


def small_workload():
    """The program of the reduced block: 32 bits, x0 to x3 and no multiplier. It covers
    what the full workload does as far as three free registers allow, and it ends on a
    multiply, which must halt the core with the PC on it."""
    a = Assembler(32)
    way = SETS * LINE_WORDS * 4

    # back-to-back bypasses, each result folded into the next, no stores yet
    a.li(1, 0x1234567)
    a.addi(2, 0, 7)
    a.add(3, 1, 2)
    a.sub(1, 3, 2)
    a.xor(2, 1, 3)
    a.sll(3, 1, 2)
    a.srai(2, 3, 4)
    a.srli(1, 3, 2)
    a.or_(3, 1, 2)
    a.and_(2, 3, 1)
    a.sltu(1, 2, 3)
    a.add(3, 3, 1)
    a.xori(3, 3, -1)
    a.slt(1, 3, 2)
    a.add(2, 2, 1)
    a.sltu(1, 3, 2)
    a.add(2, 2, 1)
    a.slti(1, 3, -1)
    a.slli(1, 1, 4)
    a.add(2, 2, 1)
    a.sltiu(1, 3, -1)
    a.slli(1, 1, 8)
    a.add(2, 2, 1)
    a.ori(1, 3, 0x70)
    a.andi(1, 1, 0x3f0)
    a.add(2, 2, 1)
    a.auipc(1, 1)
    a.add(2, 2, 1)
    a.lui(1, 0xfedcb)
    a.sra(3, 1, 2)
    a.srl(1, 1, 2)
    a.xor(1, 1, 3)

    # Register numbers are taken modulo four: x5, x6 and x7 are x1, x2 and x3, and a
    # write to x8 is a write to x0, so the x8 read right after it must give zero.
    a.add(7, 5, 6)
    a.addi(8, 7, 1)
    a.add(2, 7, 8)
    a.li(3, RESULT_BASE)
    a.sw(1, 3, 0)
    a.sw(2, 3, 4)

    # fill an array with stores close together, so the request FIFO fills
    a.li(1, DATA_BASE)
    a.addi(3, 1, 16 * 4)
    a.label("fill")
    a.slli(2, 1, 3)
    a.add(2, 2, 1)
    a.sw(2, 1, 0)
    a.xori(2, 2, 0x5a5)
    a.sw(2, 1, 4)
    a.addi(1, 1, 8)
    a.bltu(1, 3, "fill")

    # sum it back, each load used at once; the loop ends on the address's low bits
    a.li(1, DATA_BASE)
    a.addi(2, 0, 0)
    a.label("sum")
    a.lw(3, 1, 0)
    a.add(2, 2, 3)
    a.addi(1, 1, 4)
    a.andi(3, 1, 16 * 4 - 1)
    a.bne(3, 0, "sum")
    a.li(3, RESULT_BASE)
    a.sw(2, 3, 8)

    # byte and halfword lanes, with negative bytes and halfwords
    a.li(1, 0x8091a2b3)
    a.sw(1, 3, 16)
    a.li(2, 0x7654f0e8)
    a.sb(2, 3, 17)
    a.sh(2, 3, 18)
    a.lb(1, 3, 17)
    a.lbu(2, 3, 19)
    a.add(1, 1, 2)
    a.lh(2, 3, 18)
    a.add(1, 1, 2)
    a.lhu(2, 3, 16)
    a.add(1, 1, 2)
    a.lw(2, 3, 16)
    a.add(1, 1, 2)
    a.sw(1, 3, 20)

    # three lines of one set, so each refill evicts the line before
    a.li(1, DATA_BASE + way)
    a.addi(2, 0, 0x55)
    a.sw(2, 1, 0)
    a.sw(2, 1, way + 4)
    a.lw(3, 1, 0)
    a.lw(2, 1, way + 4)
    a.add(3, 3, 2)
    a.lw(2, 1, -way)
    a.add(3, 3, 2)
    a.sw(3, 1, -way + 4)
    a.lw(2, 1, -way + 4)
    a.add(3, 3, 2)
    a.lw(2, 1, 0)
    a.add(3, 3, 2)
    a.lw(2, 1, -way + 4)
    a.add(3, 3, 2)
    a.li(2, RESULT_BASE)
    a.sw(3, 2, 24)

    # every branch kind taken and not taken, each fall-through adding its own weight
    a.addi(1, 0, -3)
    a.addi(2, 0, 4)
    a.addi(3, 0, 0)
    cases = [(a.beq, 1, 2), (a.beq, 1, 1), (a.bne, 1, 1), (a.bne, 1, 2), (a.blt, 2, 1), (a.blt, 1, 2),
             (a.bge, 1, 2), (a.bge, 2, 1), (a.bltu, 1, 2), (a.bltu, 2, 1), (a.bgeu, 2, 1), (a.bgeu, 1, 2)]
    for index, (branch, left, right) in enumerate(cases):
        branch(left, right, f"branch_{index}")
        a.addi(3, 3, 1 << index if index < 11 else -2048)
        a.label(f"branch_{index}")
    a.li(2, RESULT_BASE)
    a.sw(3, 2, 28)

    # a call and a return
    a.jal(1, "function")
    a.add(3, 3, 2)
    a.add(3, 3, 1)
    a.li(2, RESULT_BASE)
    a.sw(3, 2, 12)

    # The multiply must halt the core with the PC on it; if it ran, the store after it
    # would reach the bus and x3 would change.
    a.addi(1, 0, 0x123)
    a.addi(3, 0, 5)
    a.fence()
    a.label("stop")
    a.mul(3, 1, 2)
    a.sw(3, 2, 32)
    a.ecall()

    a.label("function")
    a.xori(3, 3, 0x7f0)
    a.slli(2, 3, 1)
    a.jalr(0, 1, 0)
    return a


MISC_MEM_UNKNOWN = [0x0000a00f, 0x0000b00f, 0x0000c00f, 0x0000d00f, 0x0000e00f, 0x0000f00f, 0x0000100f, 0x0ff0100f]
MISC_MEM_FENCES = [0x0000000f, 0x0ff0000f, 0x8330000f, 0x0ff0810f]


class Segment:
    def __init__(self, name, checks, mode, end):
        self.name = name
        self.checks = checks
        self.mode = mode
        self.end = end


def step_workload(xlen, multiplier):
    """Segments for single steps. Each one sets up x1 to x3, halts on an EBREAK and is
    stepped over one instruction, whose successor is an ECALL or EBREAK (the target,
    where a branch or jump is taken). A step or a resume then runs that trap, and the
    core halts where the next segment begins."""
    a = Assembler(xlen)
    width = xlen // 8
    line = LINE_WORDS * width
    load, store = (a.ld, a.sd) if xlen == 64 else (a.lw, a.sw)
    data = {}
    segments = []

    def trap(kind):
        a.ecall() if kind == "ecall" else a.ebreak()

    # The stepped instruction goes at offset within a block of span bytes. At offset 0 of
    # 16 bytes, it shares an instruction cache line with its successor and a target up
    # to three words on, so the trap is fetched before the step has drained.
    def halt_before(offset=0, span=16):
        while (a.here + 4) % span != offset:
            a.addi(0, 0, 0)
        a.ebreak()

    def segment(kind, trap_kind, mode, offset=0, span=16):
        number = len(segments)
        address = DATA_BASE + 0x40 * number
        data[address] = (0x0123_4567_89ab_cdef * (number + 1)) & ((1 << xlen) - 1)
        checks = [("register", 1)]
        target = f"target_{number}"

        a.li(1, 0x100 + 0x11 * number)
        if kind == "alu":
            a.addi(2, 0, 0x123)
        elif kind.startswith(("load", "store")):
            a.li(2, address)
            if kind.endswith("hit"):
                load(3, 2, 0)
        elif kind == "mul":
            a.li(2, 0x1234 + number)
            a.li(3, 0x5678)
        elif kind == "jalr":
            base = a.here
            a.auipc(2, 0)
        halt_before(offset, span)

        if kind == "alu":
            a.add(1, 1, 2)
        elif kind == "lui":
            a.lui(1, 0x12345 + number)
        elif kind == "auipc":
            a.auipc(1, 0x3 + number)
        elif kind.startswith("load"):
            load(1, 2, 0)
        elif kind.startswith("store"):
            store(1, 2, 0)
            checks.append(("memory", address))
        elif kind == "branch taken":
            a.beq(1, 1, target)
        elif kind == "branch not taken":
            a.bne(1, 1, target)
        elif kind == "jal":
            a.jal(1, target)
        elif kind == "jalr":
            a.jalr(1, 2, a.here + 12 - base)
            checks.append(("register", 2))
        elif kind == "mul":
            a.mul(1, 2, 3)
        elif kind == "fence":
            a.fence()
        else:
            raise ValueError(kind)

        # A taken branch or jump skips two traps of the same kind.
        if kind in ("branch taken", "jal", "jalr"):
            trap(trap_kind)
            trap(trap_kind)
            a.label(target)
        trap(trap_kind)
        if kind == "branch not taken":
            a.label(target)
        name = f"{kind} then {trap_kind}" + (" in the next line" if offset else "")
        segments.append(Segment(name, checks, mode, a.here))

    kinds = ["alu", "lui", "auipc", "load hit", "load miss", "store hit", "store miss", "branch taken",
             "branch not taken", "jal", "jalr"] + (["mul"] if multiplier else []) + ["fence"]
    for kind_index, kind in enumerate(kinds):
        for trap_index, trap_kind in enumerate(("ecall", "ebreak")):
            segment(kind, trap_kind, "step" if (kind_index + trap_index) % 2 == 0 else "resume")

    # successor at the start of the next line
    segment("alu", "ecall", "step", line - 4, line)
    segment("load miss", "ebreak", "resume", line - 4, line)
    segment("branch taken", "ecall", "resume", line - 4, line)

    # successors that are ordinary instructions
    number = len(segments)
    a.li(1, 0x100 + 0x11 * number)
    a.addi(2, 0, 5)
    halt_before()
    a.add(1, 1, 2)
    a.addi(1, 1, 1)
    a.ecall()
    segments.append(Segment("alu then alu", [("register", 1)], "resume", a.here))

    number = len(segments)
    address = DATA_BASE + 0x40 * number
    data[address] = 0x2468ace0
    a.li(2, address)
    a.li(1, 0x100 + 0x11 * number)
    halt_before()
    load(1, 2, 0)
    a.add(1, 1, 1)
    a.ecall()
    segments.append(Segment("load miss then alu", [("register", 1)], "resume", a.here))

    number = len(segments)
    a.li(1, 0x100 + 0x11 * number)
    halt_before()
    a.beq(1, 1, "target_alu")
    a.ecall()
    a.ecall()
    a.label("target_alu")
    a.addi(1, 1, 7)
    a.ecall()
    segments.append(Segment("branch taken then alu", [("register", 1)], "resume", a.here))

    # Without a multiplier a step on a multiply halts with the PC on it, so this comes last.
    if not multiplier:
        number = len(segments)
        a.li(1, 0x100 + 0x11 * number)
        a.addi(2, 0, 3)
        halt_before()
        a.label("unknown")
        a.mul(1, 1, 2)
        a.ecall()
        segments.append(Segment("unknown multiply", [("register", 1)], None, a.labels["unknown"]))
    return a, segments, data


def misc_mem_workload(xlen):
    """Every MISC-MEM case starts from a core reset. The EBREAK at 0 halts the core, the
    bench writes the case's address into x1, and the resume jumps there."""
    a = Assembler(xlen)
    a.ebreak()
    a.jalr(0, 1, 0)
    cases = []
    for number, word in enumerate(MISC_MEM_UNKNOWN + MISC_MEM_FENCES):
        cases.append((word, a.here))
        a.addi(2, 0, 0x100 + number)
        a.word(word)
        a.addi(2, 2, 1)
        a.ecall()
    return a, cases


class Model:
    def __init__(self, xlen, words, nreg=32, multiplier=True):
        self.xlen = xlen
        self.nreg = nreg
        self.multiplier = multiplier
        self.mask = (1 << xlen) - 1
        self.registers = [0] * nreg
        self.written = set()
        self.memory = bytearray(0x4000)
        for index, word in enumerate(words):
            self.memory[4 * index:4 * index + 4] = word.to_bytes(4, "little")
        self.pc = 0
        self.writes = []
        self.successors = {}

    def signed(self, value):
        return sign(value, self.xlen)

    def read(self, addr, size):
        return int.from_bytes(self.memory[addr:addr + size], "little")

    def write(self, addr, size, value):
        width = self.xlen // 8
        self.memory[addr:addr + size] = (value & ((1 << 8 * size) - 1)).to_bytes(size, "little")
        lane = addr % width
        strobe = ((1 << size) - 1) << lane
        data = (value & ((1 << 8 * size) - 1)) << (8 * lane)
        self.writes.append((addr, data, strobe))

    def run(self, limit=100000):
        for _ in range(limit):
            pc = self.pc
            if not self.step():
                return
            self.successors.setdefault(pc, set()).add(self.pc)
        raise RuntimeError("program did not stop")

    def step(self):
        instruction = self.read(self.pc, 4)
        opcode = instruction & 0x7f
        rd = bits(instruction, 11, 7)
        funct3 = bits(instruction, 14, 12)
        rs1 = self.registers[bits(instruction, 19, 15) % self.nreg]
        rs2 = self.registers[bits(instruction, 24, 20) % self.nreg]
        funct7 = bits(instruction, 31, 25)
        multiply = opcode in (OPCODES["op"], OPCODES["op32"]) and funct7 == 1
        imm_i = sign(bits(instruction, 31, 20), 12)
        imm_s = sign(bits(instruction, 31, 25) << 5 | bits(instruction, 11, 7), 12)
        imm_b = sign(bits(instruction, 31, 31) << 12 | bits(instruction, 7, 7) << 11
                     | bits(instruction, 30, 25) << 5 | bits(instruction, 11, 8) << 1, 13)
        imm_u = sign(instruction & 0xfffff000, 32)
        imm_j = sign(bits(instruction, 31, 31) << 20 | bits(instruction, 19, 12) << 12
                     | bits(instruction, 20, 20) << 11 | bits(instruction, 30, 21) << 1, 21)
        shift_mask = self.xlen - 1
        next_pc = self.pc + 4
        result = None

        def word(value):
            return sign(value, 32) & self.mask

        # Without a multiplier a multiply is unknown, and the core halts with the PC on it.
        if multiply and not self.multiplier:
            return False
        if opcode == OPCODES["lui"]:
            result = imm_u
        elif opcode == OPCODES["auipc"]:
            result = self.pc + imm_u
        elif opcode == OPCODES["jal"]:
            result, next_pc = self.pc + 4, self.pc + imm_j
        elif opcode == OPCODES["jalr"]:
            result, next_pc = self.pc + 4, (rs1 + imm_i) & ~1
        elif opcode == OPCODES["branch"]:
            a, b = self.signed(rs1), self.signed(rs2)
            taken = {0: a == b, 1: a != b, 4: a < b, 5: a >= b, 6: rs1 < rs2, 7: rs1 >= rs2}[funct3]
            if taken:
                next_pc = self.pc + imm_b
        elif opcode == OPCODES["load"]:
            addr = (rs1 + imm_i) & 0xffffffff
            size = 1 << (funct3 & 3)
            value = self.read(addr, size)
            result = value if funct3 & 4 else sign(value, 8 * size)
        elif opcode == OPCODES["store"]:
            self.write((rs1 + imm_s) & 0xffffffff, 1 << funct3, rs2)
        elif opcode in (OPCODES["imm"], OPCODES["op"]):
            b = imm_i if opcode == OPCODES["imm"] else rs2
            alternate = funct7 & 0x20 if (opcode == OPCODES["op"] or funct3 == 5) else 0
            if opcode == OPCODES["op"] and funct7 == 1:
                result = rs1 * rs2
            elif funct3 == 0:
                result = rs1 - b if alternate else rs1 + b
            elif funct3 == 1:
                result = rs1 << (b & shift_mask)
            elif funct3 == 2:
                result = int(self.signed(rs1) < self.signed(b & self.mask))
            elif funct3 == 3:
                result = int(rs1 < (b & self.mask))
            elif funct3 == 4:
                result = rs1 ^ b
            elif funct3 == 5:
                result = (self.signed(rs1) if alternate else rs1) >> (b & shift_mask)
            elif funct3 == 6:
                result = rs1 | b
            else:
                result = rs1 & b
        elif opcode in (OPCODES["imm32"], OPCODES["op32"]):
            b = imm_i if opcode == OPCODES["imm32"] else rs2
            alternate = funct7 & 0x20
            low = rs1 & 0xffffffff
            if opcode == OPCODES["op32"] and funct7 == 1:
                result = word(rs1 * rs2)
            elif funct3 == 0:
                result = word(low - b if alternate and opcode == OPCODES["op32"] else low + b)
            elif funct3 == 1:
                result = word(low << (b & 31))
            else:
                result = word((sign(low, 32) if alternate else low) >> (b & 31))
        elif opcode == OPCODES["misc"]:
            # FENCE alone: FENCE.I and the other funct3 values are unknown
            if funct3 != 0:
                return False
        elif opcode == OPCODES["system"]:
            if instruction in (ECALL, EBREAK):
                self.pc = next_pc
            return False
        else:
            return False
        if result is not None and rd % self.nreg:
            self.registers[rd % self.nreg] = result & self.mask
            self.written.add(rd % self.nreg)
        self.pc = next_pc & 0xffffffff
        return True


def render(assembler, nreg, multiplier, command):
    xlen = assembler.xlen
    words = assembler.words()
    model = Model(xlen, words, nreg, multiplier)
    model.run()
    if model.pc != assembler.labels["stop"]:
        raise RuntimeError(f"model stopped at {model.pc:x}, not at {assembler.labels['stop']:x}")
    if SCRATCH_REGISTER < nreg and SCRATCH_REGISTER in model.written:
        raise RuntimeError(f"the workload writes the debug scratch register x{SCRATCH_REGISTER}")
    width = xlen // 8
    nibbles = xlen // 4
    lines = [f"// Generated by {command}; do not edit."]
    lines.append(f"localparam int PROGRAM_WORDS = {(len(words) * 4 + width - 1) // width};")
    lines.append(f"localparam int EXPECTED_WRITES = {len(model.writes)};")
    lines.append(f"localparam logic [31:0] FINAL_PC = 32'h{model.pc:08x};")
    lines.append(f"localparam logic [31:0] DATA_BASE = 32'h{DATA_BASE:08x};")
    lines.append(f"localparam logic [31:0] RESULT_BASE = 32'h{RESULT_BASE:08x};")
    lines.append(f"localparam int SCRATCH_REGISTER = {SCRATCH_REGISTER};")
    lines.append("")
    lines.append("task automatic load_program();")
    for index in range(0, len(words) * 4, width):
        value = 0
        for offset in range(0, width, 4):
            if index + offset < len(words) * 4:
                value |= words[(index + offset) // 4] << (8 * offset)
        lines.append(f"  memory[{index // width}] = {xlen}'h{value:0{nibbles}x};")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic load_expected();")
    for index, (addr, data, strobe) in enumerate(model.writes):
        lines.append(f"  expected_addr[{index}] = 32'h{addr:08x}; expected_data[{index}] = {xlen}'h{data:0{nibbles}x};"
                     f" expected_strb[{index}] = {width}'h{strobe:0{width // 4}x};")
    for number in range(1, 14):
        lines.append(f"  expected_register[{number}] = {xlen}'h{model.registers[number % nreg]:0{nibbles}x};")
    for index in range(8):
        addr = RESULT_BASE + index * width
        lines.append(f"  expected_result[{index}] = {xlen}'h{model.read(addr, width):0{nibbles}x};")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic bit valid_successor(input logic [31:0] from_pc, input logic [31:0] to_pc);")
    lines.append("  case (from_pc)")
    for pc in sorted(model.successors):
        targets = " || ".join(f"to_pc == 32'h{target:08x}" for target in sorted(model.successors[pc]))
        lines.append(f"    32'h{pc:08x}: return {targets};")
    lines.append("    default: return 1'b0;")
    lines.append("  endcase")
    lines.append("endfunction")
    return "\n".join(lines) + "\n", len(words), len(model.writes)


def run_to_halt(model, limit=10000):
    for _ in range(limit):
        if not model.step():
            return
    raise RuntimeError(f"model did not halt, pc {model.pc:x}")


def literal(xlen, value):
    return f"{xlen}'h{value & ((1 << xlen) - 1):0{xlen // 4}x}"


def memory_task(name, memory, xlen):
    width = xlen // 8
    lines = [f"task automatic {name}();"]
    for index in range(0, len(memory), width):
        value = int.from_bytes(memory[index:index + width], "little")
        if value:
            lines.append(f"  memory[{index // width}] = {literal(xlen, value)};")
    lines.append("endtask")
    return lines


def render_step(assembler, segments, data, nreg, multiplier):
    """The single-step run's memory image, bus writes and debug script, with every
    expected PC, register and memory word taken from the model."""
    xlen = assembler.xlen
    width = xlen // 8
    model = Model(xlen, assembler.words(), nreg, multiplier)
    for address, value in data.items():
        model.memory[address:address + width] = value.to_bytes(width, "little")
    image = bytes(model.memory)

    script = []

    def action(kind, addr, value, what):
        script.append(f"  script(SCRIPT_{kind}, 32'h{addr:08x}, {literal(xlen, value)}, \"{what}\");")

    def check(segment, when):
        for kind, where in segment.checks:
            if kind == "register":
                action("READ_REGISTER", where, model.registers[where % nreg], f"{segment.name}: x{where} {when}")
            else:
                action("READ_MEMORY", where, model.read(where - where % width, width),
                       f"{segment.name}: word {where:x} {when}")

    for index, segment in enumerate(segments):
        name = segment.name
        run_to_halt(model)
        action("STOP" if index == 0 else "RESUME", model.pc, 0, f"{name}: halt before the step")
        check(segment, "before the step")
        model.step()
        action("STEP", model.pc, 0, f"{name}: pc after the step")
        check(segment, "after the step")
        if segment.mode == "step":
            model.step()
            action("STEP", model.pc, 0, f"{name}: pc after a step on the trap")
        elif segment.mode == "resume":
            run_to_halt(model)
            action("RESUME", model.pc, 0, f"{name}: pc after a resume")
        if model.pc != segment.end:
            raise RuntimeError(f"{name}: model ends at {model.pc:x}, not at {segment.end:x}")
        if segment.mode:
            check(segment, "at the end")
    if len(model.writes) > 64:
        raise RuntimeError("the step run makes more writes than the bench can hold")

    lines = memory_task("load_step_program", image, xlen)
    lines.append("")
    lines.append("task automatic load_step_expected();")
    lines.append(f"  expected_writes = {len(model.writes)};")
    for index, (addr, value, strobe) in enumerate(model.writes):
        lines.append(f"  expected_addr[{index}] = 32'h{addr:08x}; expected_data[{index}] = {literal(xlen, value)};"
                     f" expected_strb[{index}] = {width}'h{strobe:0{width // 4}x};")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic load_step_script();")
    lines.extend(script)
    lines.append("endtask")
    return lines


def render_misc_mem(assembler, cases, nreg, multiplier):
    """The MISC-MEM run: a core reset before each case, the jump to the case and its halt."""
    xlen = assembler.xlen
    model = Model(xlen, assembler.words(), nreg, multiplier)
    image = bytes(model.memory)

    script = []

    def action(kind, addr, value, what):
        script.append(f"  script(SCRIPT_{kind}, 32'h{addr:08x}, {literal(xlen, value)}, \"{what}\");")

    for index, (word, address) in enumerate(cases):
        name = f"misc-mem word {word:08x}"
        legal = word & 0x7000 == 0
        if index:
            action("RESTART", 0, 0, f"{name}: core reset")
            model.pc = 0
        run_to_halt(model)
        action("STOP", model.pc, 0, f"{name}: halt on the first ebreak")
        model.registers[1 % nreg] = address
        action("WRITE_REGISTER", 1, address, f"{name}: x1 write")
        run_to_halt(model)
        if model.pc != address + (16 if legal else 4):
            raise RuntimeError(f"{name}: model halts at {model.pc:x}")
        action("RESUME", model.pc, 0, f"{name}: pc at the halt")
        action("READ_REGISTER", 2, model.registers[2 % nreg], f"{name}: x2 at the halt")
    if model.writes:
        raise RuntimeError("the MISC-MEM run makes bus writes")

    lines = memory_task("load_misc_mem_program", image, xlen)
    lines.append("")
    lines.append("task automatic load_misc_mem_script();")
    lines.extend(script)
    lines.append("endtask")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent)
    arguments = parser.parse_args()
    programs = [("program_xlen64.svh", workload(64), 32, True), ("program_xlen32.svh", workload(32), 16, True),
                ("program_small.svh", small_workload(), 4, False)]
    for name, assembler, nreg, multiplier in programs:
        text, count, writes = render(assembler, nreg, multiplier, "python3 tests/cases/cpu_core/bench/asm.py")
        step = render_step(*step_workload(assembler.xlen, multiplier), nreg, multiplier)
        misc_mem = render_misc_mem(*misc_mem_workload(assembler.xlen), nreg, multiplier)
        text += "\n" + "\n".join(step) + "\n\n" + "\n".join(misc_mem) + "\n"
        (arguments.out / name).write_text(text)
        print(f"{name}: {count} instructions, {writes} bus writes")


if __name__ == "__main__":
    main()
