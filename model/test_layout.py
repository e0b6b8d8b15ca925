import numpy as np

import gingham_model as g
import scene


def test_address_bank():
    assert g.address_bank(0) == (0, 0)
    assert g.address_bank(2) == (1, 0)
    assert g.address_bank(4) == (1, 1)
    assert g.address_bank(6) == (0, 1)
    assert g.address_bank(4095) == (1, 1023)
    seen = {g.address_bank(a) for a in range(0, 4096, 2)}
    assert len(seen) == 2048


def test_every_stage_reads_both_banks():
    for bit in range(12):
        for a in range(0, 4096, 2):
            if a & (1 << bit):
                continue
            partner = a ^ (1 << bit) if bit else a ^ 2
            banks = {g.address_bank(a)[0], g.address_bank(partner)[0]}
            assert banks == {0, 1}, (bit, a)


def test_word_packing():
    word = g.pack_word(-1, 2, -32768, 32767)
    assert word == 0x7FFF_8000_0002_FFFF
    re = np.zeros((32, 128), dtype=np.int64)
    im = np.zeros((32, 128), dtype=np.int64)
    re[3, 10], im[3, 10], re[3, 11], im[3, 11] = 5, -6, 7, -8
    words = g.spectrum_words('B1', re, im, [3])
    a = 3 * 128 + 10
    bank, addr = g.address_bank(a)
    assert (f'u_spec[{6 + bank}]', bank, addr, g.pack_word(5, -6, 7, -8)) in words
    assert len(words) == 64


def test_pixel_words():
    frame = np.arange(128 * 128, dtype=np.int64).reshape(128, 128) % 251
    words = g.strip_pixel_words(frame, 2)
    assert len(words) == 256
    instance, addr, word = words[5 * 16 + 9]                      # strip row 5, columns 72..79
    assert instance == 'u_spec[1]' and addr == (5 << 3) | 1
    assert [(word >> (8 * j)) & 0xFF for j in range(8)] == list(frame[37, 72:80])
    words = g.reference_words(frame)
    instance, addr, word = words[77 * 16 + 3]                     # line 77, columns 24..31
    assert instance == 'u_ref[1]' and addr == (19 << 4) | 3
    assert [(word >> (8 * j)) & 0xFF for j in range(8)] == list(frame[77, 24:32])


def test_dump_rebuilds_pass_data():
    retina = scene.make_scene(3)
    ref = scene.sample(retina)
    result = g.process_strip(scene.sample(retina, 1, 1), ref, 6)
    dump = g.sram_dump(result)
    counts = {}
    for name, *_ in dump:
        counts[name] = counts.get(name, 0) + 1
    assert counts['band row 0'] == 2048 and counts['strip row 3'] == 1024
    assert counts['strip col 0'] == 2048 and counts['product'] == 2048 and counts['inverse row 6'] == 19 * 64
    last = result.passes[-1]
    location = {g.address_bank(a): a for a in range(0, 4096, 2)}
    rebuilt = np.zeros((32, 128), dtype=np.int64)
    for name, instance, bank, addr, word in dump:
        if name != last.name:
            continue
        assert instance == f'u_spec[{2 + bank}]'
        a = location[(bank, addr)]
        rebuilt[a >> 7, a & 127] = g.to_signed16(word)
        rebuilt[a >> 7, (a & 127) + 1] = g.to_signed16(word >> 32)
    assert np.array_equal(rebuilt, last.re)
