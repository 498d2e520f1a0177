# Reference model self-tests

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mee_model as mee

KEY = 0x2B7E151628AED2A6ABF7158809CF4F3C
HASH_KEY = 0x0123456789ABCDEF
OTHER_KEY = 0x000102030405060708090A0B0C0D0E0F
OTHER_HASH_KEY = 0xFEDCBA9876543210


def pattern(seed):
    value = 0
    for index in range(64):
        value |= ((seed * 37 + index * 11) & 0xFF) << (8 * index)
    return value


def fresh_block(init_pages=64):
    block = mee.Block()
    block.initialize(init_pages)
    block.load_key(0, KEY, HASH_KEY)
    block.load_key(1, OTHER_KEY, OTHER_HASH_KEY)
    return block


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


# Fabric traffic

def test_write_read_round_trip():
    block = fresh_block()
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


# Re-encryption

def overflow_page(block, slice_number, address, slot):
    for _ in range(mee.MINOR_LIMIT):
        block.write(slice_number, address, slot, pattern(address))
    return block.write(slice_number, address, slot, pattern(address + 1))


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
    block.initialize(64)
    assert block.slices[0].keys == [(0, 0)] * 4
    assert block.slices[0].counters(0) == (0, [0] * 64)
    assert block.read(0, 0x7, 0) == mee.ReadResult(0, False, False)


def test_old_key_after_initialization_repeats_pads():
    block = fresh_block()
    block.write(0, 0x7, 0, pattern(1))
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


def test_counter_region_follows_ctr_base():
    block = mee.Block()
    block.apb_write(mee.REGISTER_CTR_BASE, 0x15)
    block.initialize(2)
    block.load_key(0, KEY, HASH_KEY)
    block.write(3, 0x45, 0, pattern(2))
    expected = mee.pack_counter_block(0, [0] * 5 + [1] + [0] * 58)
    assert block.slices[3].dram.read((1 << 26) | (0x15 << 20) | 1) == (expected, 0)


def test_vector_file_is_current():
    import gen_vectors

    path = gen_vectors.OUTPUT
    if not os.path.exists(path):
        raise AssertionError(f"{path} is missing, run model/gen_vectors.py")
    with open(path) as handle:
        assert handle.read() == gen_vectors.render()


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
