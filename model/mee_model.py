# Sankuru-MEE reference model

from dataclasses import dataclass
from functools import lru_cache

MASK7 = (1 << 7) - 1
MASK26 = (1 << 26) - 1
MASK56 = (1 << 56) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
MASK512 = (1 << 512) - 1

SLICES = 8
DATA_KEY_SLOTS = 4
KEY_SLOTS = 5
COUNTER_KEY_SLOT = 4
COUNTER_BLOCK_INDEX = 5
LINES_PER_PAGE = 64
MINOR_LIMIT = 127
TRIGGER_MINOR = 124
GF64_REDUCTION = 0x1B

BLOCK_ID = 0x4D454531
REGISTER_ID = 0x000
REGISTER_COMMAND = 0x004
REGISTER_STATUS = 0x008
REGISTER_REENC_LIMIT = 0x00C
REGISTER_CTR_BASE = 0x010
REGISTER_INIT_PAGES = 0x014
KEY_TABLE_BASE = 0x100
SLICE_WINDOW_BASE = 0x400

SLICE_COMMAND = 0x20
SLICE_CTR_BASE = 0x21
SLICE_INIT_PAGES = 0x22
SLICE_STATUS = 0x28
SLICE_READ_LINES = 0x29
SLICE_WRITE_LINES = 0x2A
SLICE_CTR_MISSES = 0x2B
SLICE_REENC_PAGES = 0x2C

# Design revisions. The ECO revision adds the integrity status record in SLICE_STATUS bits [24:16] and starts
# the re-encryption of a page that is still being written at minor 124.
REVISION_BASE = "base"
REVISION_ECO = "eco"
REVISIONS = (REVISION_BASE, REVISION_ECO)

STATUS_FAIL_SEEN = 1 << 16

# Failure sources, in the order in which the record takes failures counted in one cycle
FAILURE_READ = 0
FAILURE_COUNTER_BLOCK = 1
FAILURE_REENCRYPTION = 2


class PadReuseError(Exception):
    pass


class ModelLimitError(Exception):
    pass


# AES-128

def _gf8_multiply(a, b):
    product = 0
    for _ in range(8):
        if b & 1:
            product ^= a
        a = ((a << 1) ^ (0x1B if a & 0x80 else 0)) & 0xFF
        b >>= 1
    return product


def _build_sbox():
    sbox = []
    for value in range(256):
        inverse = 0
        if value:
            # Raise to the 254th power for the field inverse
            inverse = 1
            for _ in range(254):
                inverse = _gf8_multiply(inverse, value)
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(result)
    return sbox


SBOX = _build_sbox()
TIMES2 = [_gf8_multiply(value, 2) for value in range(256)]
TIMES3 = [_gf8_multiply(value, 3) for value in range(256)]


@lru_cache(maxsize=64)
def expand_key(key):
    words = [(key >> (96 - 32 * i)) & 0xFFFFFFFF for i in range(4)]
    round_constant = 1
    for i in range(4, 44):
        temp = words[i - 1]
        if i % 4 == 0:
            temp = ((temp << 8) | (temp >> 24)) & 0xFFFFFFFF
            temp = int.from_bytes(bytes(SBOX[b] for b in temp.to_bytes(4, "big")), "big")
            temp ^= round_constant << 24
            round_constant = _gf8_multiply(round_constant, 2)
        words.append(words[i - 4] ^ temp)
    round_keys = []
    for round_index in range(11):
        round_key = 0
        for word in words[4 * round_index:4 * round_index + 4]:
            round_key = (round_key << 32) | word
        round_keys.append(list(round_key.to_bytes(16, "big")))
    return tuple(tuple(k) for k in round_keys)


def aes128_encrypt(key, block):
    round_keys = expand_key(key & MASK128)
    state = [b ^ k for b, k in zip((block & MASK128).to_bytes(16, "big"), round_keys[0])]
    for round_index in range(1, 11):
        # SubBytes and ShiftRows, byte r + 4c is row r of column c
        shifted = [SBOX[state[row + 4 * ((column + row) % 4)]] for column in range(4) for row in range(4)]
        if round_index < 10:
            mixed = []
            for column in range(4):
                a0, a1, a2, a3 = shifted[4 * column:4 * column + 4]
                mixed += [
                    TIMES2[a0] ^ TIMES3[a1] ^ a2 ^ a3,
                    a0 ^ TIMES2[a1] ^ TIMES3[a2] ^ a3,
                    a0 ^ a1 ^ TIMES2[a2] ^ TIMES3[a3],
                    TIMES3[a0] ^ a1 ^ a2 ^ TIMES2[a3],
                ]
        else:
            mixed = shifted
        state = [b ^ k for b, k in zip(mixed, round_keys[round_index])]
    return int.from_bytes(bytes(state), "big")


# GF(2^64) hash and tag

def gf64_multiply(a, b):
    product = 0
    for _ in range(64):
        if b & 1:
            product ^= a
        a = ((a << 1) & MASK64) ^ (GF64_REDUCTION if a >> 63 else 0)
        b >>= 1
    return product


def cipher_input(major, minor, address, slice_number, block_index):
    return ((major & MASK64) << 64) | ((minor & MASK7) << 57) | ((address & MASK26) << 31) \
        | ((slice_number & 7) << 28) | ((block_index & 7) << 25)


def line_pad(key, major, minor, address, slice_number):
    pad = 0
    for block_index in range(4):
        block = aes128_encrypt(key, cipher_input(major, minor, address, slice_number, block_index))
        pad |= block << (128 * block_index)
    return pad


def horner_hash(hash_key, words):
    state = 0
    for word in words:
        state = gf64_multiply(state ^ word, hash_key)
    return state


def line_hash(hash_key, ciphertext, major, minor, address, slice_number):
    words = [(ciphertext >> (64 * j)) & MASK64 for j in range(8)]
    words.append(((slice_number & 7) << 33) | ((minor & MASK7) << 26) | (address & MASK26))
    words.append(major & MASK64)
    return horner_hash(hash_key, words)


def line_tag(key, hash_key, ciphertext, major, minor, address, slice_number):
    mask = aes128_encrypt(key, cipher_input(major, minor, address, slice_number, 4))
    return (line_hash(hash_key, ciphertext, major, minor, address, slice_number) ^ mask) & MASK56


def seal_line(key, hash_key, plaintext, major, minor, address, slice_number):
    ciphertext = plaintext ^ line_pad(key, major, minor, address, slice_number)
    return ciphertext, line_tag(key, hash_key, ciphertext, major, minor, address, slice_number)


def open_line(key, hash_key, ciphertext, tag, major, minor, address, slice_number):
    if line_tag(key, hash_key, ciphertext, major, minor, address, slice_number) != tag:
        return None
    return ciphertext ^ line_pad(key, major, minor, address, slice_number)


# Counter blocks and controller addresses

def counter_line(ctr_base, page):
    return ((ctr_base & 0x3F) << 20) | (page & 0xFFFFF)


def counter_block_hash(hash_key, block, ctr_base, page, slice_number):
    words = [(block >> (64 * j)) & MASK64 for j in range(8)]
    words.append(((slice_number & 7) << 33) | counter_line(ctr_base, page))
    words.append(0)
    return horner_hash(hash_key, words)


def counter_tag_input(block_hash, ctr_base, page, slice_number):
    # The hash takes the major's place and the minor field stays zero
    return cipher_input(block_hash, 0, counter_line(ctr_base, page), slice_number, COUNTER_BLOCK_INDEX)


# Every slice tags each zero block of an initialization under one key, so repeats are common
@lru_cache(maxsize=8192)
def counter_block_tag(key, hash_key, block, ctr_base, page, slice_number):
    block_hash = counter_block_hash(hash_key, block, ctr_base, page, slice_number)
    return aes128_encrypt(key, counter_tag_input(block_hash, ctr_base, page, slice_number)) & MASK56


def pack_counter_block(major, minors):
    block = major & MASK64
    for index, minor in enumerate(minors):
        block |= (minor & MASK7) << (64 + 7 * index)
    return block


def unpack_counter_block(block):
    return block & MASK64, [(block >> (64 + 7 * index)) & MASK7 for index in range(LINES_PER_PAGE)]


def data_address(address):
    return address & MASK26


def counter_address(ctr_base, page):
    return (1 << 26) | ((ctr_base & 0x3F) << 20) | (page & 0xFFFFF)


def key_from_words(words):
    key = 0
    for word in words[:4]:
        key = (key << 32) | (word & 0xFFFFFFFF)
    return key, ((words[4] & 0xFFFFFFFF) << 32) | (words[5] & 0xFFFFFFFF)


def key_to_words(key, hash_key):
    return [(key >> (96 - 32 * w)) & 0xFFFFFFFF for w in range(4)] + [hash_key >> 32, hash_key & 0xFFFFFFFF]


@dataclass
class ControllerWrite:
    address: int
    data: int
    tag: int
    major: int
    minor: int


@dataclass
class ReadResult:
    data: int
    error: bool
    accessed: bool


# A re-encryption in progress: the snapshot taken at the renewal and the count of lines passed
@dataclass
class Reencryption:
    page: int
    slot: int
    old_major: int
    old_minors: list
    position: int = 0


class Dram:
    # Locations that were never written read as zeros
    def __init__(self):
        self.lines = {}

    def read(self, address):
        return self.lines.get(address, (0, 0))

    def write(self, address, data, tag=0):
        self.lines[address] = (data & MASK512, tag & MASK56)


class Slice:
    def __init__(self, slice_number, revision=REVISION_BASE):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.slice_number = slice_number
        self.revision = revision
        self.dram = Dram()
        self.controller_log = []
        self.pad_uses = set()
        self.core_reset()

    # Keep the controller's memory and the record of pads, clear the rest
    def core_reset(self):
        self.keys = [(0, 0)] * KEY_SLOTS
        self.key_words = [[0] * 6 for _ in range(KEY_SLOTS)]
        self.ctr_base = 0
        self.init_pages = 0
        self.fail_count = 0
        self.fail_record = None
        self.read_lines = 0
        self.write_lines = 0
        self.reenc_pages = 0
        self.tracked = []
        self.run = None
        self.draining = False

    # Keys and configuration

    def load_key(self, slot, key, hash_key):
        self.keys[slot] = (key & MASK128, hash_key & MASK64)

    # The command lets the re-encryption and every line in flight finish first
    def initialize(self):
        self.finish_reencryption()
        self.tracked = []
        for slot in range(DATA_KEY_SLOTS):
            self.keys[slot] = (0, 0)
            self.key_words[slot] = [0] * 6
        for page in range(min(self.init_pages, 1 << 20)):
            self.write_counters(page, 0, [0] * LINES_PER_PAGE)

    def counters(self, page):
        data, _ = self.dram.read(counter_address(self.ctr_base, page))
        return unpack_counter_block(data)

    def counter_tag(self, page, block):
        key, hash_key = self.keys[COUNTER_KEY_SLOT]
        return counter_block_tag(key, hash_key, block & MASK512, self.ctr_base, page & 0xFFFFF, self.slice_number)

    # Write a page's block with its tag under the counter key, as a write-back or the initialization does
    def write_counters(self, page, major, minors):
        block = pack_counter_block(major, minors)
        self.dram.write(counter_address(self.ctr_base, page), block, self.counter_tag(page, block))

    # Every access fetches the block and checks it, as the slice does for a page that is not cached
    def _fetch_counters(self, page, offset, slot):
        block, tag = self.dram.read(counter_address(self.ctr_base, page))
        if self.counter_tag(page, block) != tag:
            self._count_failure(FAILURE_COUNTER_BLOCK, offset, slot)
            return None
        return unpack_counter_block(block)

    # Encryption with the pad check

    def _seal(self, slot, plaintext, major, minor, address):
        key, hash_key = self.keys[slot]
        use = (key, major, minor, address)
        if use in self.pad_uses:
            raise PadReuseError(f"slice {self.slice_number} reuses the pad of line {address:#x} at ({major}, {minor})")
        self.pad_uses.add(use)
        return seal_line(key, hash_key, plaintext, major, minor, address, self.slice_number)

    def _count_failure(self, source, offset, slot):
        self.count_cycle([(source, offset, slot)])

    # One clock cycle of FAIL_COUNT and the record: a clear acts first, then the failures in source order
    def count_cycle(self, failures=(), clear=False):
        eco = self.revision == REVISION_ECO
        if clear and eco:
            self.fail_record = None
        for _, offset, slot in sorted(failures, key=lambda failure: failure[0]):
            self.fail_count = min(self.fail_count + 1, 255)
            if eco and self.fail_record is None:
                self.fail_record = (offset & 63, slot & 3)

    # SLICE_STATUS bits [24:16]: FAIL_SEEN, FAIL_LINE and FAIL_SLOT
    def status_record(self):
        if self.fail_record is None:
            return 0
        offset, slot = self.fail_record
        return STATUS_FAIL_SEEN | (offset << 17) | (slot << 23)

    # Fabric requests

    # With acknowledge False the write stays in the write tracker until acknowledge() takes it out
    def write(self, address, slot, plaintext, acknowledge=True):
        address &= MASK26
        page, offset = address >> 6, address & 63
        self.write_lines = (self.write_lines + 1) & 0xFFFFFFFF
        self._wait_for_line(page, offset)

        # Refuse the write when its page's block fails, leaving the line and the counters as they are
        fetched = self._fetch_counters(page, offset, slot)
        if fetched is None:
            return None
        major, minors = fetched
        if minors[offset] == MINOR_LIMIT:
            # A run of the page that passed the line ends before the new one starts
            self.finish_reencryption()
            self._reencrypt(page, slot, major, minors)
            self._wait_for_line(page, offset)
            major, minors = self.counters(page)
        minors[offset] += 1
        self.write_counters(page, major, minors)

        # Ask the tracker before the write takes its own entry
        trigger = self.revision == REVISION_ECO and minors[offset] >= TRIGGER_MINOR and self._trigger_allowed() \
            and self._page_tracked(page)

        ciphertext, tag = self._seal(slot, plaintext & MASK512, major, minors[offset], address)
        self.dram.write(data_address(address), ciphertext, tag)
        record = ControllerWrite(data_address(address), ciphertext, tag, major, minors[offset])
        self.controller_log.append(record)
        if not acknowledge:
            self.tracked.append(record)
        if trigger:
            self._reencrypt(page, slot, *self.counters(page))
        return record

    def acknowledge(self, record):
        self.tracked = [entry for entry in self.tracked if entry is not record]

    # The test has no effect while a re-encryption is held or a key load or the command waits for the drain
    def _trigger_allowed(self):
        return self.run is None and not self.draining

    def _page_tracked(self, page):
        return any(entry.address >> 6 == page for entry in self.tracked)

    def read(self, address, slot):
        address &= MASK26
        page, offset = address >> 6, address & 63
        self.read_lines = (self.read_lines + 1) & 0xFFFFFFFF
        self._wait_for_line(page, offset)
        fetched = self._fetch_counters(page, offset, slot)
        if fetched is None:
            return ReadResult(0, True, False)
        major, minors = fetched
        if major == 0 and minors[offset] == 0:
            return ReadResult(0, False, False)
        key, hash_key = self.keys[slot]
        ciphertext, tag = self.dram.read(data_address(address))
        plaintext = open_line(key, hash_key, ciphertext, tag, major, minors[offset], address, self.slice_number)
        if plaintext is None:
            self._count_failure(FAILURE_READ, offset, slot)
            return ReadResult(0, True, True)
        return ReadResult(plaintext, False, True)

    # Re-encryption of a page, at minor overflow or from the trigger

    # The renewal: the snapshot keeps the old counters and the page moves to major + 1 with every minor 0.
    # The base revision runs the whole page at once.
    def _reencrypt(self, page, slot, old_major, old_minors):
        self.run = Reencryption(page, slot, old_major, list(old_minors))
        self.write_counters(page, (old_major + 1) & MASK64, [0] * LINES_PER_PAGE)
        if self.revision != REVISION_ECO:
            self.finish_reencryption()

    # Move the sequencer on by a number of lines, as time passes during the run
    def advance(self, lines=1):
        run = self.run
        for _ in range(lines):
            if run is None or run.position == LINES_PER_PAGE:
                return
            self._pass_line(run)

    def finish_reencryption(self):
        if self.run is None:
            return
        self.advance(LINES_PER_PAGE)
        self.run = None
        self.reenc_pages = (self.reenc_pages + 1) & 0xFFFFFFFF

    def _pass_line(self, run):
        offset = run.position
        key, hash_key = self.keys[run.slot]
        new_major = (run.old_major + 1) & MASK64
        address = (run.page << 6) | offset
        run.position += 1
        if run.old_major == 0 and run.old_minors[offset] == 0:
            plaintext = 0
        else:
            ciphertext, tag = self.dram.read(data_address(address))
            plaintext = open_line(key, hash_key, ciphertext, tag, run.old_major, run.old_minors[offset], address,
                                  self.slice_number)
            if plaintext is None:
                # Leave the old line, which fails every later read, and record the re-encryption's slot
                self._count_failure(FAILURE_REENCRYPTION, offset, run.slot)
                return
        ciphertext, tag = self._seal(run.slot, plaintext, new_major, 0, address)
        self.dram.write(data_address(address), ciphertext, tag)

    # During a run only a passed line of its page is looked up. A request to a line not yet passed waits for
    # the sequencer, and a request to another page for the end of the run.
    def _wait_for_line(self, page, offset):
        if self.run is None:
            return
        if self.run.page != page:
            self.finish_reencryption()
            return
        while self.run.position <= offset:
            self._pass_line(self.run)

    # Slice registers

    def register_write(self, register, value):
        value &= 0xFFFFFFFF
        if register < 6 * KEY_SLOTS:
            slot, word = divmod(register, 6)
            self.key_words[slot][word] = value
            if word == 5:
                self.load_key(slot, *key_from_words(self.key_words[slot]))
        elif register == SLICE_COMMAND:
            if value & 1:
                self.initialize()
        elif register == SLICE_CTR_BASE:
            self.ctr_base = value & 0x3F
        elif register == SLICE_INIT_PAGES:
            self.init_pages = value & 0x1FFFFF
        elif register == SLICE_STATUS:
            if value & STATUS_FAIL_SEEN:
                self.count_cycle(clear=True)

    def register_read(self, register):
        if register == SLICE_CTR_BASE:
            return self.ctr_base
        if register == SLICE_INIT_PAGES:
            return self.init_pages
        if register == SLICE_STATUS:
            return self.fail_count | self.status_record()
        if register == SLICE_READ_LINES:
            return self.read_lines
        if register == SLICE_WRITE_LINES:
            return self.write_lines
        if register == SLICE_CTR_MISSES:
            raise ModelLimitError("the counter cache is not modelled, so CTR_MISSES has no value")
        if register == SLICE_REENC_PAGES:
            return self.reenc_pages
        return 0


class Block:
    def __init__(self, revision=REVISION_BASE):
        self.revision = revision
        self.slices = [Slice(number, revision) for number in range(SLICES)]
        self.core_reset()

    def core_reset(self):
        self.key_table = [[0] * 6 for _ in range(KEY_SLOTS)]
        self.counter_key_armed = False
        self.reenc_limit = 1
        self.ctr_base = 0
        self.init_pages = 0
        for slice_model in self.slices:
            slice_model.core_reset()

    # An APB reset clears only the bridge's pclk side, which holds no register of the model
    def apb_reset(self):
        pass

    # APB port, returning (read data, pslverr)

    def apb_write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == REGISTER_COMMAND:
            return self._command(data)
        if address == REGISTER_REENC_LIMIT:
            self.reenc_limit = data & 0xF
            return False
        if address == REGISTER_CTR_BASE:
            self.ctr_base = data & 0x3F
            for slice_model in self.slices:
                slice_model.register_write(SLICE_CTR_BASE, self.ctr_base)
            return False
        if address == REGISTER_INIT_PAGES:
            self.init_pages = data & 0x1FFFFF
            for slice_model in self.slices:
                slice_model.register_write(SLICE_INIT_PAGES, self.init_pages)
            return False
        key_slot = self._key_location(address)
        if key_slot is not None:
            slot, word = key_slot
            self.key_table[slot][word] = data
            return False
        window = self._slice_location(address)
        if window is not None:
            slice_number, register = window
            if register <= SLICE_COMMAND:
                return True
            self.slices[slice_number].register_write(register, data)
            return False
        return address not in (REGISTER_ID, REGISTER_STATUS)

    def _command(self, data):
        # A refused initialization command leaves the whole write without effect
        if data & 1 and not self.counter_key_armed:
            return True
        if data & 1:
            for slot in range(DATA_KEY_SLOTS):
                self.key_table[slot] = [0] * 6
            self.counter_key_armed = False
            for slice_model in self.slices:
                slice_model.initialize()
        slot = (data >> 4) & 7
        if data & 2 and slot < KEY_SLOTS:
            for slice_model in self.slices:
                for word in range(6):
                    slice_model.register_write(6 * slot + word, self.key_table[slot][word])
            if slot == COUNTER_KEY_SLOT and (self.key_table[slot][4] or self.key_table[slot][5]):
                self.counter_key_armed = True
        return False

    def apb_read(self, address):
        address &= 0xFFC
        if address == REGISTER_ID:
            return BLOCK_ID, False
        if address in (REGISTER_COMMAND, REGISTER_STATUS):
            return 0, False
        if address == REGISTER_REENC_LIMIT:
            return self.reenc_limit, False
        if address == REGISTER_CTR_BASE:
            return self.ctr_base, False
        if address == REGISTER_INIT_PAGES:
            return self.init_pages, False
        if self._key_location(address) is not None:
            return 0, False
        window = self._slice_location(address)
        if window is not None:
            slice_number, register = window
            return self.slices[slice_number].register_read(register), False
        return 0, True

    def effective_reenc_limit(self):
        return min(max(self.reenc_limit, 1), 8)

    @staticmethod
    def _key_location(address):
        if KEY_TABLE_BASE <= address < KEY_TABLE_BASE + 0x20 * KEY_SLOTS:
            slot, offset = divmod(address - KEY_TABLE_BASE, 0x20)
            if offset < 24:
                return slot, offset // 4
        return None

    @staticmethod
    def _slice_location(address):
        if SLICE_WINDOW_BASE <= address < SLICE_WINDOW_BASE + 0x100 * SLICES:
            slice_number, offset = divmod(address - SLICE_WINDOW_BASE, 0x100)
            return slice_number, offset // 4
        return None

    # Software sequences

    def load_key(self, slot, key, hash_key):
        for word, value in enumerate(key_to_words(key, hash_key)):
            self.apb_write(KEY_TABLE_BASE + 0x20 * slot + 4 * word, value)
        return self.apb_write(REGISTER_COMMAND, 2 | (slot << 4))

    # Returns pslverr, which is set when no new counter key was loaded since the last command
    def initialize(self, init_pages):
        self.apb_write(REGISTER_INIT_PAGES, init_pages)
        return self.apb_write(REGISTER_COMMAND, 1)

    # A key load or the initialization command waits while each slice drains. The requests made between the
    # start and the finish are those that already wait in the slices, and they complete under the old keys.
    def start_key_load(self, slot, key, hash_key):
        for word, value in enumerate(key_to_words(key, hash_key)):
            self.apb_write(KEY_TABLE_BASE + 0x20 * slot + 4 * word, value)
        self._start_drain()

    def finish_key_load(self, slot):
        self._finish_drain()
        return self.apb_write(REGISTER_COMMAND, 2 | (slot << 4))

    def start_initialize(self, init_pages):
        self.apb_write(REGISTER_INIT_PAGES, init_pages)
        if not self.counter_key_armed:
            return True
        self._start_drain()
        return False

    def finish_initialize(self):
        self._finish_drain()
        return self.apb_write(REGISTER_COMMAND, 1)

    def _start_drain(self):
        for slice_model in self.slices:
            slice_model.draining = True

    def _finish_drain(self):
        for slice_model in self.slices:
            slice_model.finish_reencryption()
            slice_model.tracked = []
            slice_model.draining = False

    # Fabric port

    def write(self, slice_number, address, slot, plaintext):
        return self.slices[slice_number].write(address, slot, plaintext)

    def read(self, slice_number, address, slot):
        return self.slices[slice_number].read(address, slot)
