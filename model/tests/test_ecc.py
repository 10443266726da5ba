import random

import pytest

from cnm_model import (CHECK_DATA_MASKS, CLEAN, CORRECTED, SYNDROME_MASKS, UNCORRECTABLE, ecc_decode, ecc_encode,
                       pack_word)


def test_masks_match_specification():
    assert CHECK_DATA_MASKS == [0x2AAAD5B, 0x333366D, 0x3C3C78E, 0x3FC07F0, 0x3FFF800]
    assert SYNDROME_MASKS == [0x06AAAD5B, 0x0B33366D, 0x13C3C78E, 0x23FC07F0, 0x43FFF800]


def test_worked_codewords():
    assert ecc_encode(0x0000001) == 0x8C000001
    assert ecc_encode(pack_word(4095, 0)) == 0x03FFC000
    assert ecc_encode(0) == 0


def test_even_parity_and_data_in_low_bits():
    generator = random.Random(1)
    for _ in range(200):
        data = generator.getrandbits(26)
        word = ecc_encode(data)
        assert word & 0x3FFFFFF == data
        assert bin(word).count("1") % 2 == 0
        assert ecc_decode(word) == (data, CLEAN)


@pytest.mark.parametrize("seed", range(4))
def test_every_single_flip_is_corrected(seed):
    data = random.Random(seed).getrandbits(26)
    word = ecc_encode(data)
    for bit in range(32):
        assert ecc_decode(word ^ (1 << bit)) == (data, CORRECTED)


def test_every_double_flip_is_detected():
    word = ecc_encode(0x1234567)
    for first in range(32):
        for second in range(first + 1, 32):
            assert ecc_decode(word ^ (1 << first) ^ (1 << second))[1] == UNCORRECTABLE
