#!/usr/bin/env python3
"""Assembler and instruction-set model for the cpu_core testbench program."""

import argparse
import pathlib

DATA_BASE = 0x1000
RESULT_BASE = 0x3000
SETS = 64
LINE_WORDS = 4
SCRATCH_REGISTER = 14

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
    def ecall(self): self.emit(0x00000073)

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
            pass
        elif opcode == OPCODES["system"]:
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parent)
    arguments = parser.parse_args()
    programs = [("program_xlen64.svh", workload(64), 32, True), ("program_xlen32.svh", workload(32), 16, True),
                ("program_small.svh", small_workload(), 4, False)]
    for name, assembler, nreg, multiplier in programs:
        text, count, writes = render(assembler, nreg, multiplier, "python3 tests/cases/cpu_core/bench/asm.py")
        (arguments.out / name).write_text(text)
        print(f"{name}: {count} instructions, {writes} bus writes")


if __name__ == "__main__":
    main()
