# Reference model self-tests

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mee_model as mee

KEY = 0x2B7E151628AED2A6ABF7158809CF4F3C
HASH_KEY = 0x0123456789ABCDEF
OTHER_KEY = 0x000102030405060708090A0B0C0D0E0F
OTHER_HASH_KEY = 0xFEDCBA9876543210
COUNTER_KEY = 0x3C4FCF098815F7ABA6D2AE2816157E2B
COUNTER_HASH_KEY = 0x0F1E2D3C4B5A6978


def pattern(seed):
    value = 0
    for index in range(64):
        value |= ((seed * 37 + index * 11) & 0xFF) << (8 * index)
    return value


def fresh_block(init_pages=64, revision=mee.REVISION_BASE, slice_class=mee.Slice):
    block = mee.Block(revision)
    block.slices = [slice_class(number, revision) for number in range(mee.SLICES)]
    block.load_key(4, COUNTER_KEY, COUNTER_HASH_KEY)
    assert block.initialize(init_pages) is False
    block.load_key(0, KEY, HASH_KEY)
    block.load_key(1, OTHER_KEY, OTHER_HASH_KEY)
    return block


# Give a page above INIT_PAGES the tagged zero block that a longer initialization would have written
def prepare_page(block, slice_number, page):
    block.slices[slice_number].write_counters(page, 0, [0] * 64)


def counter_location(slice_model, page):
    return mee.counter_address(slice_model.ctr_base, page)


# Cipher and hash

def test_aes_fips197_vector():
    key = 0x000102030405060708090A0B0C0D0E0F
    plaintext = 0x00112233445566778899AABBCCDDEEFF
    assert mee.aes128_encrypt(key, plaintext) == 0x69C4E0D86A7B0430D8CDB78070B4C55A


def test_gf64_identities():
    a = 0x8000000000000001
    b = 0x0F0E0D0C0B0A0908
    c = 0x1122334455667788

    # Check x times x^63 gives the reduction polynomial's low part
    assert mee.gf64_multiply(2, 1 << 63) == 0x1B
    assert mee.gf64_multiply(a, 1) == a
    assert mee.gf64_multiply(a, b) == mee.gf64_multiply(b, a)
    assert mee.gf64_multiply(a, b ^ c) == mee.gf64_multiply(a, b) ^ mee.gf64_multiply(a, c)


def test_hash_is_horner_over_ten_words():
    ciphertext = pattern(3)
    words = [(ciphertext >> (64 * j)) & mee.MASK64 for j in range(8)]
    words += [(5 << 33) | (9 << 26) | 0x1234567, 0xABCDEF]
    expected = 0
    for word in words:
        expected = mee.gf64_multiply(expected ^ word, HASH_KEY)
    assert mee.line_hash(HASH_KEY, ciphertext, 0xABCDEF, 9, 0x1234567, 5) == expected
    assert mee.line_hash(0, ciphertext, 0xABCDEF, 9, 0x1234567, 5) == 0


def test_cipher_input_layout():
    value = mee.cipher_input(0xFEDCBA9876543210, 0x55, 0x2AAAAAA, 6, 4)
    assert value >> 64 == 0xFEDCBA9876543210
    assert (value >> 57) & 0x7F == 0x55
    assert (value >> 31) & mee.MASK26 == 0x2AAAAAA
    assert (value >> 28) & 7 == 6
    assert (value >> 25) & 7 == 4
    assert value & ((1 << 25) - 1) == 0


def test_counter_block_layout():
    minors = [(index * 5) & 0x7F for index in range(64)]
    block = mee.pack_counter_block(0x1122334455667788, minors)
    assert block & mee.MASK64 == 0x1122334455667788
    assert (block >> (64 + 7 * 9)) & 0x7F == minors[9]
    assert block >> 512 == 0
    assert mee.unpack_counter_block(block) == (0x1122334455667788, minors)


def test_counter_block_tag_known_answer():
    # Computed apart from the model, with OpenSSL's AES-128 and a carry-less multiply reduced by long division
    minors = [(index * 3 + 1) & 0x7F for index in range(64)]
    block = mee.pack_counter_block(0x102, minors)
    assert block == int(
        "7cedc3564bd6294c8d01d345ca111c2c40505ffe79edcf86dd59f261bd6ec55a"
        "53e6498d0e03d74dda315cad425447ce192c4c80d141c2010000000000000102", 16)
    key = 0x000102030405060708090A0B0C0D0E0F
    assert mee.counter_block_hash(0x0123456789ABCDEF, block, 0x2A, 0xABCDE, 5) == 0x6AE5F428218052AF
    assert mee.counter_block_tag(key, 0x0123456789ABCDEF, block, 0x2A, 0xABCDE, 5) == 0xA47ADA03E95512
    assert mee.counter_block_tag(key, 0x0123456789ABCDEF, 0, 0x2A, 0xABCDE, 5) == 0x85458929188716


def test_counter_block_hash_words():
    block = pattern(11)
    words = [(block >> (64 * j)) & mee.MASK64 for j in range(8)]
    words += [(6 << 33) | (0x3F << 20) | 0x12345, 0]
    expected = 0
    for word in words:
        expected = mee.gf64_multiply(expected ^ word, HASH_KEY)
    assert mee.counter_block_hash(HASH_KEY, block, 0x3F, 0x12345, 6) == expected

    # Check the cipher input, which holds the whole hash and block index 5
    value = mee.counter_tag_input(0xFEDCBA9876543210, 0x3F, 0x12345, 6)
    assert value >> 64 == 0xFEDCBA9876543210
    assert (value >> 57) & 0x7F == 0
    assert (value >> 31) & mee.MASK26 == (0x3F << 20) | 0x12345
    assert (value >> 28) & 7 == 6
    assert (value >> 25) & 7 == 5
    assert value & ((1 << 25) - 1) == 0
    assert mee.counter_block_tag(KEY, HASH_KEY, block, 0x3F, 0x12345, 6) == \
        mee.aes128_encrypt(KEY, mee.counter_tag_input(expected, 0x3F, 0x12345, 6)) & mee.MASK56


# Fabric traffic

def test_write_read_round_trip():
    block = fresh_block()
    prepare_page(block, 7, 0x3FFFFFF >> 6)
    prepare_page(block, 3, 0x1555555 >> 6)
    for slice_number, address in [(0, 0x0), (0, 0x3F), (1, 0x0), (7, 0x3FFFFFF), (3, 0x1555555)]:
        block.write(slice_number, address, 0, pattern(address + slice_number))
    for slice_number, address in [(0, 0x0), (0, 0x3F), (1, 0x0), (7, 0x3FFFFFF), (3, 0x1555555)]:
        result = block.read(slice_number, address, 0)
        assert result == mee.ReadResult(pattern(address + slice_number), False, True)


def test_controller_write_matches_format():
    block = fresh_block()
    record = block.write(2, 0x123, 0, pattern(1))
    pad = mee.line_pad(KEY, 0, 1, 0x123, 2)
    assert record.data == pattern(1) ^ pad
    assert record.tag == mee.line_tag(KEY, HASH_KEY, record.data, 0, 1, 0x123, 2)
    assert block.slices[2].dram.read(0x123) == (record.data, record.tag)


def test_consecutive_writes_take_consecutive_minors():
    block = fresh_block()
    minors = [block.write(0, 0x41, 0, pattern(n)).minor for n in range(3)]
    assert minors == [1, 2, 3]
    assert block.read(0, 0x41, 0).data == pattern(2)
    assert block.write(0, 0x42, 0, pattern(9)).minor == 1


def test_never_written_read_returns_zeros_without_access():
    block = fresh_block()
    block.write(0, 0x80, 0, pattern(4))
    result = block.read(0, 0x81, 0)
    assert result == mee.ReadResult(0, False, False)
    assert block.slices[0].fail_count == 0


def test_flipped_bit_fails_integrity():
    block = fresh_block()
    block.write(4, 0x200, 0, pattern(7))
    dram = block.slices[4].dram
    data, tag = dram.read(0x200)

    # Flip one data bit, then one tag bit
    dram.write(0x200, data ^ (1 << 300), tag)
    assert block.read(4, 0x200, 0) == mee.ReadResult(0, True, True)
    dram.write(0x200, data, tag ^ (1 << 55))
    assert block.read(4, 0x200, 0) == mee.ReadResult(0, True, True)
    dram.write(0x200, data, tag)
    assert block.read(4, 0x200, 0).data == pattern(7)
    assert block.apb_read(0x400 + 0x100 * 4 + 4 * mee.SLICE_STATUS) == (2, False)


def test_other_key_slot_fails():
    block = fresh_block()
    block.write(0, 0x300, 1, pattern(8))
    assert block.read(0, 0x300, 1).data == pattern(8)
    assert block.read(0, 0x300, 0).error


# Counter-block failures

def tamper_counter_block(slice_model, page, change):
    location = counter_location(slice_model, page)
    data, tag = slice_model.dram.read(location)
    if change == "tag":
        tag ^= 1 << 20
    elif change == "major":
        data ^= 1 << 5
    elif change == "minor":
        data ^= 1 << (64 + 7 * 2 + 3)
    else:
        data, tag = 0, 0
    slice_model.dram.write(location, data, tag)


def test_failed_counter_block_outcomes():
    for number, change in enumerate(["tag", "major", "minor", "zero"]):
        block = fresh_block()
        slice_model = block.slices[number]
        page = 9
        base = page << 6
        for offset in range(3):
            block.write(number, base + offset, 0, pattern(offset))
        block.write(number, 0x40, 0, pattern(40))
        tamper_counter_block(slice_model, page, change)
        lines = dict(slice_model.dram.lines)
        pads = set(slice_model.pad_uses)

        # Check that reads fail with no data access, and a never-written line fails alike
        assert block.read(number, base + 1, 0) == mee.ReadResult(0, True, False), change
        assert block.read(number, base + 63, 0) == mee.ReadResult(0, True, False), change
        assert slice_model.fail_count == 2

        # Check that a write is refused and changes neither memory nor the pads in use
        assert block.write(number, base + 2, 0, pattern(99)) is None
        assert slice_model.dram.lines == lines
        assert slice_model.pad_uses == pads
        assert slice_model.fail_count == 3
        assert (slice_model.read_lines, slice_model.write_lines) == (2, 5)

        # Check that other pages work and each access to the page counts again
        assert block.read(number, 0x40, 0).data == pattern(40)
        assert block.read(number, base + 1, 0).error
        assert block.apb_read(0x400 + 0x100 * number + 4 * mee.SLICE_STATUS) == (4, False)


def test_failed_counter_block_recovers_when_restored():
    block = fresh_block()
    slice_model = block.slices[6]
    block.write(6, 0x85, 0, pattern(1))
    location = counter_location(slice_model, 2)
    good = slice_model.dram.read(location)
    tamper_counter_block(slice_model, 2, "minor")
    assert block.read(6, 0x85, 0).error
    slice_model.dram.write(location, *good)
    assert block.read(6, 0x85, 0) == mee.ReadResult(pattern(1), False, True)
    assert block.write(6, 0x85, 0, pattern(2)).minor == 2
    assert slice_model.fail_count == 1


def test_fail_count_saturates_with_counter_failures():
    block = fresh_block()
    slice_model = block.slices[1]
    tamper_counter_block(slice_model, 3, "tag")
    for _ in range(300):
        block.read(1, 0xC0, 0)
    assert slice_model.fail_count == 255


def test_pages_left_out_of_initialization_fail_under_a_new_counter_key():
    block = fresh_block(init_pages=4)
    prepare_page(block, 0, 100)
    block.write(0, 0x41, 0, pattern(1))
    block.write(0, 100 << 6, 0, pattern(2))
    assert block.read(0, 100 << 6, 0).data == pattern(2)
    block.load_key(4, COUNTER_KEY ^ 4, COUNTER_HASH_KEY)
    block.initialize(4)
    block.load_key(0, KEY ^ 4, HASH_KEY)
    assert block.read(0, 0x41, 0) == mee.ReadResult(0, False, False)
    assert block.read(0, 100 << 6, 0) == mee.ReadResult(0, True, False)
    assert block.write(0, (100 << 6) | 1, 0, pattern(3)) is None
    assert block.slices[0].fail_count == 2


def test_write_back_carries_counter_tag():
    block = fresh_block()
    block.apb_write(mee.REGISTER_CTR_BASE, 0)
    slice_model = block.slices[2]
    for _ in range(3):
        block.write(2, 0x7C5, 0, pattern(5))
    minors = [0] * 64
    minors[5] = 3
    expected = mee.pack_counter_block(0, minors)
    tag = mee.counter_block_tag(COUNTER_KEY, COUNTER_HASH_KEY, expected, 0, 0x1F, 2)
    assert slice_model.dram.read((1 << 26) | 0x1F) == (expected, tag)


# Re-encryption

# In the ECO revision the sequencer finishes the page after the overflowing write has passed
def overflow_page(block, slice_number, address, slot):
    for _ in range(mee.MINOR_LIMIT):
        block.write(slice_number, address, slot, pattern(address))
    record = block.write(slice_number, address, slot, pattern(address + 1))
    block.slices[slice_number].finish_reencryption()
    return record


def test_overflow_reencrypts_page():
    block = fresh_block()
    block.write(0, 0x105, 0, pattern(5))
    record = overflow_page(block, 0, 0x100, 0)
    slice_model = block.slices[0]
    assert (record.major, record.minor) == (1, 1)

    # Check the new counters and every line's contents
    major, minors = slice_model.counters(4)
    assert major == 1 and minors[0] == 1 and minors[5] == 0 and minors[63] == 0
    assert block.read(0, 0x100, 0).data == pattern(0x101)
    assert block.read(0, 0x105, 0).data == pattern(5)
    assert slice_model.reenc_pages == 1 and slice_model.fail_count == 0

    # Check that a never-written line holds encrypted zeros under (1, 0)
    data, tag = slice_model.dram.read(0x13F)
    assert data == mee.line_pad(KEY, 1, 0, 0x13F, 0)
    assert tag == mee.line_tag(KEY, HASH_KEY, data, 1, 0, 0x13F, 0)
    assert block.read(0, 0x13F, 0) == mee.ReadResult(0, False, True)


def test_reencryption_leaves_failed_line():
    block = fresh_block()
    block.write(0, 0x183, 1, pattern(3))
    slice_model = block.slices[0]
    old_line = slice_model.dram.read(0x183)
    overflow_page(block, 0, 0x180, 0)

    # Check that the line under slot 1 is left in memory and counted
    assert slice_model.dram.read(0x183) == old_line
    assert slice_model.fail_count == 1
    assert slice_model.counters(6)[1][3] == 0
    assert block.read(0, 0x183, 1).error
    assert block.read(0, 0x183, 0).error
    assert slice_model.fail_count == 3


def test_second_overflow_moves_to_major_two():
    block = fresh_block()
    overflow_page(block, 1, 0x40, 0)
    for _ in range(mee.MINOR_LIMIT - 1):
        block.write(1, 0x40, 0, pattern(6))
    record = block.write(1, 0x40, 0, pattern(7))
    assert (record.major, record.minor) == (2, 1)
    assert block.read(1, 0x40, 0).data == pattern(7)
    assert block.slices[1].reenc_pages == 2


# Initialization and registers

def test_initialization_clears_keys_and_counters():
    block = fresh_block()
    block.write(0, 0x7, 0, pattern(1))
    block.load_key(4, COUNTER_KEY ^ 1, COUNTER_HASH_KEY ^ 1)
    assert block.initialize(64) is False
    assert block.slices[0].keys == [(0, 0)] * 4 + [(COUNTER_KEY ^ 1, COUNTER_HASH_KEY ^ 1)]
    assert block.key_table[4] == mee.key_to_words(COUNTER_KEY ^ 1, COUNTER_HASH_KEY ^ 1)
    assert block.key_table[:4] == [[0] * 6] * 4
    assert block.slices[0].counters(0) == (0, [0] * 64)
    assert block.read(0, 0x7, 0) == mee.ReadResult(0, False, False)


def test_initialization_tags_each_zero_block():
    block = mee.Block()
    block.apb_write(mee.REGISTER_CTR_BASE, 0x1B)
    block.load_key(4, COUNTER_KEY, COUNTER_HASH_KEY)
    assert block.initialize(5) is False
    for slice_model in block.slices:
        for page in range(5):
            tag = mee.counter_block_tag(COUNTER_KEY, COUNTER_HASH_KEY, 0, 0x1B, page, slice_model.slice_number)
            assert slice_model.dram.read((1 << 26) | (0x1B << 20) | page) == (0, tag)
        assert slice_model.dram.read((1 << 26) | (0x1B << 20) | 5) == (0, 0)

    # Check that tags differ by slice and by page
    tags = {slice_model.dram.read((1 << 26) | (0x1B << 20) | page)[1] for slice_model in block.slices for page in range(5)}
    assert len(tags) == 40


def test_initialization_refused_without_a_fresh_counter_key():
    block = mee.Block()
    block.load_key(0, KEY, HASH_KEY)
    block.apb_write(mee.REGISTER_INIT_PAGES, 4)
    assert block.apb_write(mee.REGISTER_COMMAND, 1) is True
    assert block.slices[0].keys[0] == (KEY, HASH_KEY)
    assert block.slices[0].dram.lines == {}

    # Check key words without a load, then a load with a zero hash key
    for word, value in enumerate(mee.key_to_words(COUNTER_KEY, COUNTER_HASH_KEY)):
        block.apb_write(mee.KEY_TABLE_BASE + 0x80 + 4 * word, value)
    assert block.apb_write(mee.REGISTER_COMMAND, 1) is True
    assert block.load_key(4, COUNTER_KEY, 0) is False
    assert block.apb_write(mee.REGISTER_COMMAND, 1) is True
    assert block.slices[3].dram.lines == {}

    # Check that a hash key with only one half nonzero arms the command, once
    assert block.load_key(4, 0, 1 << 40) is False
    assert block.apb_write(mee.REGISTER_COMMAND, 1) is False
    assert block.slices[0].keys[0] == (0, 0)
    assert len(block.slices[3].dram.lines) == 4
    assert block.apb_write(mee.REGISTER_COMMAND, 1) is True
    block.load_key(4, COUNTER_KEY, 1)
    assert block.apb_write(mee.REGISTER_COMMAND, 1) is False

    # Check that a core reset disarms the command and a refused write loads no key
    block.load_key(4, COUNTER_KEY, 2)
    block.core_reset()
    block.load_key(1, OTHER_KEY, OTHER_HASH_KEY)
    assert block.apb_write(mee.REGISTER_COMMAND, 1 | 2 | (1 << 4)) is True
    assert block.slices[0].keys[1] == (OTHER_KEY, OTHER_HASH_KEY)
    block.apb_write(mee.KEY_TABLE_BASE + 0x20, 0x5A5A5A5A)
    assert block.apb_write(mee.REGISTER_COMMAND, 1 | 2 | (1 << 4)) is True
    assert block.slices[0].keys[1] == (OTHER_KEY, OTHER_HASH_KEY)


def test_old_key_after_initialization_repeats_pads():
    block = fresh_block()
    block.write(0, 0x7, 0, pattern(1))
    block.load_key(4, COUNTER_KEY ^ 2, COUNTER_HASH_KEY)
    block.initialize(64)
    block.load_key(0, KEY, HASH_KEY)
    try:
        block.write(0, 0x7, 0, pattern(2))
    except mee.PadReuseError:
        return
    raise AssertionError("a key loaded again after initialization must repeat a pad")


def test_registers():
    block = mee.Block()
    assert block.apb_read(mee.REGISTER_ID) == (0x4D454531, False)
    assert block.apb_read(mee.REGISTER_REENC_LIMIT) == (1, False)
    assert block.apb_read(0x018) == (0, True)
    assert block.apb_write(0x118, 1) is True
    assert block.apb_read(0x100) == (0, False)

    # Check the copies and the refused slice writes
    block.apb_write(mee.REGISTER_CTR_BASE, 0x2A)
    assert block.apb_read(0x400 + 0x100 * 5 + 4 * mee.SLICE_CTR_BASE) == (0x2A, False)
    assert block.apb_write(0x400 + 4 * 5, 1) is True
    assert block.apb_write(0x400 + 4 * mee.SLICE_COMMAND, 1) is True
    assert block.apb_read(0x400 + 4 * 0x30) == (0, False)
    block.apb_write(mee.REGISTER_REENC_LIMIT, 0)
    assert block.effective_reenc_limit() == 1
    block.apb_write(mee.REGISTER_REENC_LIMIT, 12)
    assert block.effective_reenc_limit() == 8


def test_counter_key_slot_and_slot_field():
    block = mee.Block()
    for word in range(6):
        assert block.apb_write(0x180 + 4 * word, 0x11111111 * (word + 1)) is False
        assert block.apb_read(0x180 + 4 * word) == (0, False)
    for address in (0x198, 0x19C, 0x1A0, 0x1B4):
        assert block.apb_write(address, 1) is True
        assert block.apb_read(address) == (0, True)

    # Check that SLOT is bits [6:4] and that slots 5 to 7 are ignored
    assert block.apb_write(mee.REGISTER_COMMAND, 2 | (4 << 4)) is False
    expected = mee.key_from_words([0x11111111 * (word + 1) for word in range(6)])
    assert all(slice_model.keys[4] == expected for slice_model in block.slices)
    assert all(slice_model.keys[0] == (0, 0) for slice_model in block.slices)
    block.key_table[4] = [0] * 6
    for slot in (5, 6, 7):
        assert block.apb_write(mee.REGISTER_COMMAND, 2 | (slot << 4)) is False
    assert all(slice_model.keys[4] == expected for slice_model in block.slices)

    # Check that the slice window refuses slot 4's words
    assert block.apb_write(0x400 + 4 * 24, 1) is True
    assert block.apb_write(0x400 + 4 * 29, 1) is True


def test_counter_region_follows_ctr_base():
    block = mee.Block()
    block.apb_write(mee.REGISTER_CTR_BASE, 0x15)
    block.load_key(4, COUNTER_KEY, COUNTER_HASH_KEY)
    block.initialize(2)
    block.load_key(0, KEY, HASH_KEY)
    block.write(3, 0x45, 0, pattern(2))
    expected = mee.pack_counter_block(0, [0] * 5 + [1] + [0] * 58)
    tag = mee.counter_block_tag(COUNTER_KEY, COUNTER_HASH_KEY, expected, 0x15, 1, 3)
    assert block.slices[3].dram.read((1 << 26) | (0x15 << 20) | 1) == (expected, tag)

    # Check that the blocks at the old base fail once CTR_BASE moves
    block.apb_write(mee.REGISTER_CTR_BASE, 0x16)
    assert block.read(3, 0x45, 0) == mee.ReadResult(0, True, False)


# Integrity status (ECO revision)

def slice_status(block, slice_number):
    value, error = block.apb_read(mee.SLICE_WINDOW_BASE + 0x100 * slice_number + 4 * mee.SLICE_STATUS)
    assert error is False
    return value


def clear_record(block, slice_number, value=mee.STATUS_FAIL_SEEN):
    assert block.apb_write(mee.SLICE_WINDOW_BASE + 0x100 * slice_number + 4 * mee.SLICE_STATUS, value) is False


def record_fields(value):
    return (value >> 16) & 1, (value >> 17) & 63, (value >> 23) & 3


def test_status_record_layout_worked_by_hand():
    # Bits [24:16] of slot 3, line 43 (101011) and the flag are 1_1101_0111 by the interface's bit table
    block = fresh_block(revision=mee.REVISION_ECO)
    block.write(3, 0x2EB, 0, pattern(1))
    assert block.read(3, 0x2EB, 3) == mee.ReadResult(0, True, True)
    assert slice_status(block, 3) == 0x01D70001
    assert slice_status(block, 2) == 0


def check_record_sources(block):
    # Read whose tag does not match: its own line offset and slot
    block.write(0, 0x12A, 0, pattern(2))
    assert block.read(0, 0x12A, 2).error
    assert record_fields(slice_status(block, 0)) == (1, 0x2A, 2)

    # Re-encryption: the failing line's offset and the slot of the write that overflowed, not the line's own
    block.write(1, 0x183, 0, pattern(3))
    block.write(1, 0x1B9, 1, pattern(4))
    overflow_page(block, 1, 0x180, 1)
    assert record_fields(slice_status(block, 1)) == (1, 3, 1)
    assert block.slices[1].fail_count == 1

    # Counter block of a write and of a read: the fetching request's offset and slot
    for number, (address, slot, is_write) in zip((2, 4), ((0x21F, 1, True), (0x230, 3, False))):
        block.write(number, address, 0, pattern(5))
        tamper_counter_block(block.slices[number], address >> 6, "tag")
        if is_write:
            assert block.write(number, address, slot, pattern(6)) is None
        else:
            assert block.read(number, address, slot) == mee.ReadResult(0, True, False)
        assert record_fields(slice_status(block, number)) == (1, address & 63, slot)


def check_first_failure_kept(block):
    block.write(5, 0x301, 0, pattern(7))
    block.write(5, 0x302, 0, pattern(8))
    assert block.read(5, 0x301, 1).error
    assert block.read(5, 0x302, 2).error
    tamper_counter_block(block.slices[5], 0x300 >> 6, "minor")
    assert block.write(5, 0x33E, 3, pattern(9)) is None
    assert slice_status(block, 5) == 3 | (1 << 16) | (1 << 17) | (1 << 23)


def check_clear(block):
    slice_model = block.slices[6]
    block.write(6, 0x40, 0, pattern(1))
    block.write(6, 0x41, 0, pattern(2))
    for _ in range(2):
        assert block.read(6, 0x40, 1).error
    before = (slice_model.ctr_base, slice_model.init_pages, slice_model.keys, slice_model.read_lines)

    # Check that a write without bit 16 changes nothing, and that bit 16 clears only bits [24:16]
    clear_record(block, 6, 0xFFFEFFFF)
    assert slice_status(block, 6) == 2 | (1 << 16) | (1 << 23)
    clear_record(block, 6, 0xFFFFFFFF)
    assert slice_status(block, 6) == 2
    assert (slice_model.ctr_base, slice_model.init_pages, slice_model.keys, slice_model.read_lines) == before

    # Check that the next failure is recorded
    assert block.read(6, 0x41, 3).error
    assert slice_status(block, 6) == 3 | (1 << 16) | (1 << 17) | (3 << 23)


def check_clear_cycle(block):
    # A failure counted in the cycle of the clear is kept, whether or not the flag was set
    slice_model = block.slices[7]
    slice_model.count_cycle([(mee.FAILURE_READ, 9, 1)])
    slice_model.count_cycle([(mee.FAILURE_COUNTER_BLOCK, 33, 2)], clear=True)
    assert record_fields(slice_status(block, 7)) == (1, 33, 2)
    clear_record(block, 7)
    slice_model.count_cycle([(mee.FAILURE_REENCRYPTION, 62, 3)], clear=True)
    assert record_fields(slice_status(block, 7)) == (1, 62, 3)
    assert slice_model.fail_count == 3


def check_cycle_order(block):
    import itertools

    failures = [(mee.FAILURE_READ, 11, 1), (mee.FAILURE_COUNTER_BLOCK, 22, 2), (mee.FAILURE_REENCRYPTION, 44, 3)]
    for count in (2, 3):
        for chosen in itertools.permutations(failures, count):
            slice_model = block.slices[4]
            clear_record(block, 4)
            fails_before = slice_model.fail_count
            slice_model.count_cycle(list(chosen))
            first = min(chosen)
            assert record_fields(slice_status(block, 4)) == (1, first[1], first[2]), chosen
            assert slice_model.fail_count == fails_before + count


def test_record_sources():
    check_record_sources(fresh_block(revision=mee.REVISION_ECO))


def test_record_keeps_the_first_failure():
    check_first_failure_kept(fresh_block(revision=mee.REVISION_ECO))


def test_record_clear():
    check_clear(fresh_block(revision=mee.REVISION_ECO))


def test_failure_in_the_clear_cycle_is_recorded():
    check_clear_cycle(fresh_block(revision=mee.REVISION_ECO))


def test_failures_in_one_cycle_recorded_in_source_order():
    check_cycle_order(fresh_block(revision=mee.REVISION_ECO))


def test_record_across_resets_and_initialization():
    block = fresh_block(revision=mee.REVISION_ECO)
    block.write(2, 0x77, 0, pattern(3))
    assert block.read(2, 0x77, 1).error
    recorded = slice_status(block, 2)
    assert recorded == 1 | (1 << 16) | (0x37 << 17) | (1 << 23)
    block.apb_reset()
    assert slice_status(block, 2) == recorded
    block.load_key(4, COUNTER_KEY ^ 8, COUNTER_HASH_KEY)
    assert block.initialize(8) is False
    assert slice_status(block, 2) == recorded
    block.core_reset()
    assert slice_status(block, 2) == 0


def test_base_revision_has_no_record():
    block = fresh_block()
    block.write(0, 0x12A, 0, pattern(2))
    assert block.read(0, 0x12A, 2).error
    assert slice_status(block, 0) == 1
    clear_record(block, 0, 0xFFFFFFFF)
    assert slice_status(block, 0) == 1
    block.slices[0].count_cycle([(mee.FAILURE_READ, 5, 1)], clear=True)
    assert slice_status(block, 0) == 2


# Overflow headroom

# Place a line sealed under (major, minor) with its counter, as earlier writes would have left it
def seed_line(slice_model, address, plaintext, major, minor, slot=0):
    page, offset = address >> 6, address & 63
    _, minors = slice_model.counters(page)
    minors[offset] = minor
    slice_model.write_counters(page, major, minors)
    key, hash_key = slice_model.keys[slot]
    sealed = mee.seal_line(key, hash_key, plaintext, major, minor, address, slice_model.slice_number)
    slice_model.dram.write(address, *sealed)


def counter_pair(record):
    return record.major, record.minor


def test_early_start_worked_apart():
    # The counters follow the interface by hand, and the pads' first blocks come from OpenSSL's AES-128 on the
    # cipher inputs f80002a020000000 of (0, 124) at 0x540 and 1000002bfa0000000 of (1, 0) at 0x57F, slice 2
    block = fresh_block(revision=mee.REVISION_ECO)
    slice_model = block.slices[2]
    for number in range(123):
        slice_model.write(0x540, 0, pattern(number))
    tracked = slice_model.write(0x541, 0, pattern(200), acknowledge=False)
    record = slice_model.write(0x540, 0, pattern(201))
    assert counter_pair(record) == (0, 124)
    assert (record.data ^ pattern(201)) & mee.MASK128 == 0x88580092A8C8232973EC8EF28E311D45
    assert counter_pair(slice_model.write(0x540, 0, pattern(202))) == (1, 1)
    slice_model.acknowledge(tracked)
    slice_model.finish_reencryption()
    assert slice_model.dram.read(0x57F)[0] & mee.MASK128 == 0xBE781BCA2455E2697780246D1F8D2DB1
    assert slice_model.dram.read(counter_location(slice_model, 0x15))[0] == (1 << 64) | 1
    assert slice_model.reenc_pages == 1


def check_trigger_condition(block):
    # Only the write's own entry holds the page, so nothing starts, and the next write at 125 starts the page
    slice_model = block.slices[0]
    seed_line(slice_model, 0x400, pattern(1), 0, 123)
    first = slice_model.write(0x400, 0, pattern(2), acknowledge=False)
    assert counter_pair(first) == (0, 124) and slice_model.run is None
    assert counter_pair(slice_model.write(0x400, 0, pattern(3))) == (0, 125)
    assert slice_model.run is not None and slice_model.run.old_minors[0] == 125

    # A write of another page in flight and an acknowledged write of the page start nothing
    slice_model = block.slices[1]
    seed_line(slice_model, 0x445, pattern(4), 0, 123)
    slice_model.write(0x485, 0, pattern(5), acknowledge=False)
    slice_model.acknowledge(slice_model.write(0x441, 0, pattern(6), acknowledge=False))
    assert counter_pair(slice_model.write(0x445, 0, pattern(7))) == (0, 124)
    assert slice_model.run is None and slice_model.reenc_pages == 0

    # A write of another line of the page in flight starts it, and the starting write keeps the old counter
    slice_model = block.slices[3]
    seed_line(slice_model, 0x4C0, pattern(8), 0, 123)
    slice_model.write(0x4C1, 0, pattern(9), acknowledge=False)
    assert counter_pair(slice_model.write(0x4C0, 0, pattern(10))) == (0, 124)
    assert slice_model.run.page == 0x13 and slice_model.run.old_minors[:2] == [124, 1]
    assert slice_model.read(0x4C0, 0) == mee.ReadResult(pattern(10), False, True)
    assert counter_pair(slice_model.write(0x4C0, 0, pattern(11))) == (1, 1)
    slice_model.finish_reencryption()
    assert slice_model.counters(0x13) == (1, [1] + [0] * 63)
    assert slice_model.read(0x4C1, 0) == mee.ReadResult(pattern(9), False, True)
    assert slice_model.read(0x4FF, 0) == mee.ReadResult(0, False, True)
    assert slice_model.reenc_pages == 1 and slice_model.fail_count == 0


def start_early(slice_model, page, tracked_offset=1):
    base = page << 6
    seed_line(slice_model, base, pattern(page), 0, 123)
    slice_model.write(base | tracked_offset, 0, pattern(page + 1), acknowledge=False)
    return slice_model.write(base, 0, pattern(page + 2))


def check_stall_rules(block):
    slice_model = block.slices[4]
    for offset in range(2, 10):
        slice_model.write(0x800 | offset, 0, pattern(offset))
    start_early(slice_model, 0x20)
    run = slice_model.run
    assert run.position == 0

    # A line not yet passed waits for the sequencer, and a passed line goes ahead without moving it
    assert slice_model.read(0x805, 0) == mee.ReadResult(pattern(5), False, True)
    assert run.position == 6
    assert counter_pair(slice_model.write(0x802, 0, pattern(50))) == (1, 1)
    assert slice_model.read(0x802, 0) == mee.ReadResult(pattern(50), False, True)
    assert run.position == 6 and slice_model.run is run

    # Another page waits for the end of the run, and the sequencer leaves the rewritten line alone
    assert slice_model.read(0x8C0, 0) == mee.ReadResult(0, False, False)
    assert slice_model.run is None and slice_model.reenc_pages == 1
    assert slice_model.read(0x802, 0) == mee.ReadResult(pattern(50), False, True)
    assert slice_model.read(0x809, 0) == mee.ReadResult(pattern(9), False, True)
    major, minors = slice_model.counters(0x20)
    assert major == 1 and minors[2] == 1 and minors.count(0) == 63


def check_no_start_during_run(block):
    slice_model = block.slices[5]
    start_early(slice_model, 0x30)
    run = slice_model.run

    # Writes of a passed line reach 127 with others in flight and start nothing
    for number in range(127):
        record = slice_model.write(0xC00, 0, pattern(number), acknowledge=False)
    assert counter_pair(record) == (1, 127)
    assert slice_model.run is run and run.position == 1 and slice_model.reenc_pages == 0

    # The write that finds 127 waits for the end of the run, and a new run passes its line
    record = slice_model.write(0xC00, 0, pattern(300))
    assert counter_pair(record) == (2, 1)
    assert slice_model.reenc_pages == 1 and slice_model.run is not run
    assert slice_model.run.old_major == 1 and slice_model.run.old_minors[0] == 127
    assert slice_model.run.position == 1
    slice_model.finish_reencryption()
    assert slice_model.reenc_pages == 2
    assert slice_model.read(0xC00, 0) == mee.ReadResult(pattern(300), False, True)
    assert slice_model.read(0xC01, 0) == mee.ReadResult(pattern(0x31), False, True)


def check_no_start_during_drain(block):
    # A write at 124 with another of its page in flight starts nothing while a key load waits
    slice_model = block.slices[6]
    seed_line(slice_model, 0xE80, pattern(1), 0, 123)
    slice_model.write(0xE81, 0, pattern(2), acknowledge=False)
    block.start_key_load(2, OTHER_KEY ^ 2, OTHER_HASH_KEY)
    assert counter_pair(slice_model.write(0xE80, 0, pattern(3), acknowledge=False)) == (0, 124)
    assert slice_model.run is None
    assert block.finish_key_load(2) is False
    assert slice_model.keys[2] == (OTHER_KEY ^ 2, OTHER_HASH_KEY)
    slice_model.write(0xE81, 0, pattern(4), acknowledge=False)
    assert counter_pair(slice_model.write(0xE80, 0, pattern(5))) == (0, 125)
    assert slice_model.run is not None

    # The command lets a running re-encryption end, and the waiting writes start nothing
    slice_model = block.slices[7]
    start_early(slice_model, 0x3C)
    block.load_key(4, COUNTER_KEY ^ 7, COUNTER_HASH_KEY)
    seed_line(slice_model, 0xF40, pattern(6), 0, 123)
    assert block.start_initialize(64) is False
    slice_model.write(0xF41, 0, pattern(7), acknowledge=False)
    assert slice_model.reenc_pages == 1 and slice_model.run is None
    assert counter_pair(slice_model.write(0xF40, 0, pattern(8))) == (0, 124)
    assert slice_model.run is None
    assert block.finish_initialize() is False
    assert slice_model.reenc_pages == 1
    assert slice_model.counters(0x3D) == (0, [0] * 64)


def test_trigger_condition():
    check_trigger_condition(fresh_block(revision=mee.REVISION_ECO))


def test_stall_rules():
    check_stall_rules(fresh_block(revision=mee.REVISION_ECO))


def test_no_early_start_during_a_run():
    check_no_start_during_run(fresh_block(revision=mee.REVISION_ECO))


def test_no_early_start_during_a_drain():
    check_no_start_during_drain(fresh_block(revision=mee.REVISION_ECO))


def test_core_reset_during_a_run():
    block = fresh_block(revision=mee.REVISION_ECO)
    slice_model = block.slices[3]
    for offset in range(1, 6):
        slice_model.write(0x1400 | offset, 0, pattern(offset))
    start_early(slice_model, 0x50, tracked_offset=2)
    kept = slice_model.dram.read(0x1404)
    assert slice_model.read(0x1402, 0).data == pattern(0x51)
    passed = slice_model.dram.read(0x1401)

    # The page stays as far as the sequencer got, and the reset loses the run and the waiting writes
    block.core_reset()
    assert slice_model.run is None and slice_model.tracked == [] and slice_model.reenc_pages == 0
    assert slice_model.dram.read(0x1404) == kept and slice_model.dram.read(0x1401) == passed
    assert slice_model.dram.read(0x143F) == (0, 0)
    assert slice_model.dram.read(counter_location(slice_model, 0x50))[0] == 1


def test_base_revision_has_no_early_start():
    block = fresh_block()
    slice_model = block.slices[0]
    seed_line(slice_model, 0x400, pattern(1), 0, 123)
    slice_model.write(0x401, 0, pattern(2), acknowledge=False)
    assert counter_pair(slice_model.write(0x400, 0, pattern(3), acknowledge=False)) == (0, 124)
    assert counter_pair(slice_model.write(0x400, 0, pattern(4))) == (0, 125)
    assert slice_model.run is None and slice_model.reenc_pages == 0


# Wrong records, each of which the checks above must reject
class ClearAfterFailureSlice(mee.Slice):
    def count_cycle(self, failures=(), clear=False):
        super().count_cycle(failures)
        if clear:
            self.fail_record = None


class CounterBlockFirstSlice(mee.Slice):
    def count_cycle(self, failures=(), clear=False):
        rank = {mee.FAILURE_COUNTER_BLOCK: 0, mee.FAILURE_READ: 1, mee.FAILURE_REENCRYPTION: 2}
        super().count_cycle([(rank[source], offset, slot) for source, offset, slot in failures], clear)


class LastFailureSlice(mee.Slice):
    def count_cycle(self, failures=(), clear=False):
        if failures:
            self.fail_record = None
        super().count_cycle(failures, clear)


class LineSlotSlice(mee.Slice):
    def _reencrypt(self, page, slot, old_major, old_minors):
        super()._reencrypt(page, 0, old_major, old_minors)


# Wrong early starts, each of which the checks above must reject
class OwnEntrySlice(mee.Slice):
    # The write's own entry always holds its page
    def _page_tracked(self, page):
        return True


class NoLineWaitSlice(mee.Slice):
    def _wait_for_line(self, page, offset):
        if self.run is not None and self.run.page != page:
            self.finish_reencryption()


class StartDuringRunSlice(mee.Slice):
    def _trigger_allowed(self):
        return not self.draining


class StartDuringDrainSlice(mee.Slice):
    def _trigger_allowed(self):
        return self.run is None


def test_headroom_checks_fail_on_wrong_models():
    cases = [
        (OwnEntrySlice, check_trigger_condition),
        (NoLineWaitSlice, check_stall_rules),
        (StartDuringRunSlice, check_no_start_during_run),
        (StartDuringDrainSlice, check_no_start_during_drain),
    ]
    for slice_class, check in cases:
        try:
            check(fresh_block(revision=mee.REVISION_ECO, slice_class=slice_class))
        except (AssertionError, mee.PadReuseError):
            continue
        raise AssertionError(f"{check.__name__} passes on {slice_class.__name__}")


def test_record_checks_fail_on_wrong_models():
    cases = [
        (ClearAfterFailureSlice, check_clear_cycle),
        (CounterBlockFirstSlice, check_cycle_order),
        (LastFailureSlice, check_first_failure_kept),
        (LineSlotSlice, check_record_sources),
    ]
    for slice_class, check in cases:
        try:
            check(fresh_block(revision=mee.REVISION_ECO, slice_class=slice_class))
        except AssertionError:
            continue
        raise AssertionError(f"{check.__name__} passes on {slice_class.__name__}")


def test_vector_files_are_current():
    import gen_vectors

    for path, text in zip((gen_vectors.OUTPUT, gen_vectors.COUNTER_OUTPUT), gen_vectors.render()):
        if not os.path.exists(path):
            raise AssertionError(f"{path} is missing, run model/gen_vectors.py")
        with open(path) as handle:
            assert handle.read() == text, f"{path} differs from the model"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"ok   {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
