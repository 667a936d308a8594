import math
import re
from pathlib import Path

import numpy as np
import pytest

import make_cases
import pordenone_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SAMPLE_RATE = make_cases.SAMPLE_RATE


def wrapped_cycles(value):
    return (value + 0.5) % 1.0 - 0.5


# c/a generator

@pytest.mark.parametrize("prn, octal", [
    (1, "1440"), (2, "1620"), (5, "1133"), (10, "1504"), (17, "1156"),
    (23, "1063"), (29, "1127"), (32, "1712"),
])
def test_first_ten_chips(prn, octal):
    chips = "".join(str(chip) for chip in model.ca_code(prn)[:10])
    assert int(chips, 2) == int(octal, 8)


@pytest.mark.parametrize("prn", [0, 33, 63])
def test_unknown_prn_selects_prn_1(prn):
    assert np.array_equal(model.ca_code(prn), model.ca_code(1))


def test_gold_code_correlation():
    first = 1 - 2 * model.ca_code(1)
    second = 1 - 2 * model.ca_code(2)
    auto = {int(np.dot(first, np.roll(first, shift))) for shift in range(1, model.CODE_LENGTH)}
    cross = {int(np.dot(first, np.roll(second, shift))) for shift in range(model.CODE_LENGTH)}
    assert int(np.dot(first, first)) == model.CODE_LENGTH
    assert auto <= {-65, -1, 63}
    assert cross <= {-65, -1, 63}


# sample decoding and mixing

def test_sample_decoding():
    inphase, quadrature = model.decode_samples([0x0000, 0xC3A5])
    assert inphase[0].tolist() == [1, 1, 1, 1]
    assert quadrature[0].tolist() == [1, 1, 1, 1]
    assert inphase[1].tolist() == [3, -1, 1, -3]
    assert quadrature[1].tolist() == [3, -1, -3, 1]


def test_offset_rotates_antenna_replica():
    channel = model.Channel(0)
    channel.prn = 1
    channel.offsets = [0x4000, 0, 0]
    channel.start()
    # every antenna gets I = +3 and Q = +1, and chip 0 of PRN 1 is a 1
    sample = np.array([0x4444], dtype=np.int64)
    inphase, quadrature = model.decode_samples(sample)
    channel.accumulate(inphase, quadrature)
    assert channel.sums[0:4] == [-7, 1, 1, 7]
    assert channel.sums[4:8] == [-7, 1, -7, 1]


def test_code_epoch_and_dump():
    channel = model.Channel(0)
    channel.prn = 1
    channel.code_rate = 1 << 31
    channel.code_phase = 1022 << 16 | 0x8000
    channel.start()
    assert channel.samples_to_epoch() == 1
    dumps = []
    data = np.zeros(2 * 2046 + 1, dtype=np.int64)
    channel.take(*model.decode_samples(data), dumps.append)
    assert dumps == [0, 2046, 4092]
    assert channel.chip == 0 and channel.fraction == 0


def test_early_and_late_chips_follow_the_half_chip():
    channel = model.Channel(0)
    channel.prn = 1
    channel.code_rate = 1 << 30
    channel.start()
    data = np.zeros(4, dtype=np.int64)
    channel.accumulate(*model.decode_samples(data))
    code = 1 - 2 * model.ca_code(1)
    # fractions 0, 1/4, 1/2 and 3/4 of chip 0, and every mixed I is 3
    early = 3 * (code[0] * 2 + code[1] * 2)
    late = 3 * (code[1022] * 2 + code[0] * 2)
    assert channel.sums[8] == early
    assert channel.sums[10] == late


def scalar_channel(prn, code_rate, chip, fraction, carrier_rate, offsets, data):
    code = model.ca_code(prn)
    sums = [0] * 12
    dumps = []
    phase = 0
    for index, value in enumerate(data):
        early = code[(chip + 1) % 1023] if fraction >= 1 << 31 else code[chip]
        late = code[(chip - 1) % 1023] if fraction < 1 << 31 else code[chip]
        for antenna in range(4):
            nibble = value >> (4 * antenna) & 0xF
            i = (1 - 2 * (nibble >> 3 & 1)) * (1 + 2 * (nibble >> 2 & 1))
            q = (1 - 2 * (nibble >> 1 & 1)) * (1 + 2 * (nibble & 1))
            offset = offsets[antenna - 1] if antenna else 0
            replica = ((phase >> 16) + offset) & 0xFFFF
            cos = model.REPLICA_COS[replica >> 13]
            sin = model.REPLICA_SIN[replica >> 13]
            mixed = (i * cos + q * sin, q * cos - i * sin)
            for part in (0, 1):
                sums[2 * antenna + part] += (1 - 2 * code[chip]) * mixed[part]
                if antenna == 0:
                    sums[8 + part] += (1 - 2 * early) * mixed[part]
                    sums[10 + part] += (1 - 2 * late) * mixed[part]
        fraction += code_rate
        phase = (phase + carrier_rate) & model.MASK32
        if fraction >> 32:
            fraction &= model.MASK32
            chip += 1
            if chip == 1023:
                chip = 0
                dumps.append((index, [value & model.MASK24 for value in sums]))
                sums = [0] * 12
    return dumps


def test_channel_matches_scalar_loop():
    satellite = make_cases.SATELLITES[4]
    data = model.synthesize([satellite], 2500, SAMPLE_RATE, noise=1.0, seed=7)
    channel = model.Channel(0)
    channel.prn = satellite.prn
    channel.code_rate = 0x7CB5_1A3F
    channel.code_phase = 1019 << 16 | 0x4000
    channel.carrier_rate = 0xFFE1_2345
    channel.offsets = [0x00A000, 0xFF3000, 0x7FC000]
    channel.start()
    dumps = []

    def on_dump(index):
        channel.dump()
        dumps.append((index, channel.dump_values))

    channel.take(*model.decode_samples(data), on_dump)
    expected = scalar_channel(satellite.prn, 0x7CB5_1A3F, 1019, 0x4000 << 16, 0xFFE1_2345,
                              [0xA000, 0x3000, 0xC000], data.tolist())
    assert len(expected) == 2
    assert dumps == expected


# loop engine arithmetic

def test_normalization():
    assert model.normalize([2047, -2047, 5]) == [2047, -2047, 5]
    assert model.normalize([2047, -2048, 5]) == [1023, -1024, 2]
    assert model.normalize([2048, -1, 3]) == [1024, -1, 1]
    assert model.normalize([-(1 << 23), (1 << 23) - 1]) == [-1024, 1023]
    assert model.normalize([0] * 12) == [0] * 12


def test_reciprocal():
    for k in range(24):
        assert model.reciprocal(1 << k) == (32768, k)
    worst = max(abs(r * 2.0 ** -(15 + k) * d - 1)
                for d in range(1, 1 << 16, 7) for r, k in [model.reciprocal(d)])
    assert worst < 0.001
    assert model.reciprocal((1 << 20) + 5) == model.reciprocal(1 << 20)


def test_ratio():
    assert model.ratio(0, 0) == 0
    assert model.ratio(1, 1) == 65535
    assert model.ratio(1, 2) == 32768
    assert model.ratio(3, 4) == 49152
    assert model.ratio(2047, 2047) == 65535
    assert abs(model.ratio(1000, 3000) - 65536 / 3) < 30


def test_arctangent_table_ends():
    assert model.arctangent(0) == 0
    assert model.arctangent(1 << 15) == model.ARCTANGENT_A0[8]
    assert model.arctangent(65535) == 8191


@pytest.mark.parametrize("y, x, expected", [
    (0, 0, 0), (0, 5, 0), (5, 0, 16384), (0, -5, -32768), (-5, 0, -16384),
    (7, 7, 8191), (-7, -7, -24577), (7, -7, 24577),
])
def test_atan2_quadrants(y, x, expected):
    assert model.atan2(y, x) == expected


def test_atan2_accuracy():
    worst = 0
    for y in range(-300, 301, 13):
        for x in range(-300, 301, 11):
            if x == 0 and y == 0:
                continue
            reference = math.atan2(y, x) / (2 * math.pi) * 65536
            worst = max(worst, abs((model.atan2(y, x) - reference + 32768) % 65536 - 32768))
    assert worst < 6


def test_discriminators():
    assert model.carrier_error(-1000, 0) == 0
    assert model.carrier_error(0, 500) == 16384
    assert model.carrier_error(-1000, 1000) == -8191
    assert model.difference_error(0, 1000, 1000, 0) == 16384
    assert model.difference_error(-1000, 0, 1000, 0) == -32768
    assert model.code_error(800, 0, 400, 0) > 0
    assert model.code_error(400, 0, 800, 0) == -model.code_error(800, 0, 400, 0)
    assert model.code_error(0, 0, 0, 0) == 0


def test_cosine():
    assert [model.cosine(r) for r in (0, 1, 16, 64, 128, 192)] == [127, 126, 117, 0, -127, 0]
    # slopes are negative here, so the shift rounds toward minus infinity
    assert model.cosine(17) == 117 + ((90 - 117) * 1 >> 4) == 115
    worst = max(abs(model.cosine(r) - 127 * math.cos(2 * math.pi * r / 256)) for r in range(256))
    assert worst < 3.5


def test_filter_terms_wrap():
    assert model.filter_terms(-1, 0, 31) == (0xFFFF0000, 0xFFFFFFFF)
    assert model.filter_terms(65535, 0, 16) == (0xFFFF0000, 0xFFFF)
    assert model.filter_terms(-65535, 4, 8) == (0xF0001000, 0xFF000100)


def test_offset_wraps_at_24_bits():
    errors = model.Errors(carrier=0, code=0, difference=[16384, -16384, 0])
    gains = model.Gains(difference_kp=0, difference_ki=31)
    state = model.FilterState()
    offsets = [0x7FFFF0, 0x000005, 0]
    _, _, _, result = model.loop_update(errors, gains, state, offsets)
    # the integral of a negative error floors to -1 even at the largest shift
    assert result == [(0x7FFFF0 + 16384) & model.MASK24, (5 - 16385) & model.MASK24, 0]
    block = model.Block()
    block.write(model.channel_address(0, model.CH_OFFSET2), result[1])
    assert block.read(model.channel_address(0, model.CH_OFFSET2)) == (5 - 16385) & model.MASK32


def test_filter_state_words():
    state = model.FilterState(0x11111111, 0x22222222, 0x33333333, 0x44444444,
                              [0x55555555, 0x66666666, 0x77777777])
    words = state.words()
    assert words == [0x1111111122222222, 0x3333333344444444, 0x5555555566666666,
                     0x7777777700000000]
    assert model.FilterState.from_words(words) == state


# block behaviour

def single_satellite_block(control=model.CONTROL_LOOP_ENABLE, serve=True):
    satellite = model.Satellite(5, 200.4, 900.0, 0.2, (0.1, -0.2, 0.3))
    block = model.Block()
    block.serve_dumps = serve
    block.write(model.ADDR_CONTROL, control)
    block.write(model.ADDR_LOOP_GAINS, make_cases.TRACK_GAINS.register())
    block.write(model.channel_address(0, model.CH_PRN), satellite.prn)
    block.write(model.channel_address(0, model.CH_CODE_RATE),
                model.code_rate_register(model.chip_rate(satellite), SAMPLE_RATE))
    block.write(model.channel_address(0, model.CH_CODE_PHASE),
                make_cases.code_phase_register(satellite.code_phase))
    block.write(model.channel_address(0, model.CH_CARRIER_RATE),
                model.carrier_rate_register(satellite.doppler, SAMPLE_RATE))
    block.write(model.ADDR_CHANNEL_ENABLE, 1)
    data = model.synthesize([satellite], 3 * 2100, SAMPLE_RATE, noise=1.0, seed=2)
    return block, data


def test_first_write_back_starts_from_software_rates():
    block, data = single_satellite_block()
    channel = block.channels[0]
    software_rate = channel.carrier_rate
    code_rate = channel.code_rate
    to_epoch = channel.samples_to_epoch()
    dumps = block.samples(data[:to_epoch])
    assert dumps == [(to_epoch - 1, 0)]
    assert block.state_valid == 1
    words = block.filter_state[0:4]
    assert words[0] >> 32 == software_rate
    assert words[1] >> 32 == code_rate
    assert block.write_backs == 1

    # a rate written by software is replaced at the next write-back
    block.write(model.channel_address(0, model.CH_CARRIER_RATE), 0x12345678)
    block.samples(data[to_epoch:to_epoch + channel.samples_to_epoch()])
    assert block.filter_state[0] >> 32 == software_rate
    assert channel.carrier_rate != 0x12345678


def test_loop_disabled_discards_dumps():
    block, data = single_satellite_block(control=0)
    channel = block.channels[0]
    rates = (channel.carrier_rate, channel.code_rate, list(channel.offsets))
    dumps = block.samples(data)
    assert len(dumps) >= 2
    assert (channel.carrier_rate, channel.code_rate, channel.offsets) == rates
    assert block.state_valid == 0
    assert block.filter_state[0] is None
    assert block.read(model.channel_address(0, model.CH_STATUS)) == 1


def test_dump_overrun():
    block, data = single_satellite_block(serve=False)
    block.samples(data)
    assert block.read(model.ADDR_DUMP_OVERRUN) == 1
    assert block.read(model.ADDR_IRQ_STATUS) & model.IRQ_DUMP_OVERRUN
    assert block.read(model.channel_address(0, model.CH_STATUS)) == 3
    block.write(model.ADDR_DUMP_OVERRUN, 1)
    assert block.read(model.ADDR_DUMP_OVERRUN) == 0
    block.serve()
    assert block.state_valid == 1
    assert block.read(model.channel_address(0, model.CH_STATUS)) == 1


def test_disable_withdraws_dump_and_restart_clears_state_valid():
    block, data = single_satellite_block(serve=False)
    channel = block.channels[0]
    block.samples(data[:channel.samples_to_epoch()])
    block.serve()
    assert block.state_valid == 1
    block.samples(data[2100:2100 + channel.samples_to_epoch()])
    rate = channel.carrier_rate
    block.write(model.ADDR_CHANNEL_ENABLE, 0)
    block.serve()
    assert channel.carrier_rate == rate
    assert block.read(model.channel_address(0, model.CH_STATUS)) == 1
    assert block.state_valid == 1
    block.write(model.ADDR_CHANNEL_ENABLE, 1)
    assert block.state_valid == 0
    assert channel.carrier_phase == 0 and channel.sums == [0] * 12


def test_loops_pull_in():
    satellites = make_cases.SATELLITES[:3]
    errors = [(0.25, 40.0, 0.1), (-0.3, -60.0, -0.15), (0.2, 25.0, 0.12)]
    block = model.Block(num_channels=3)
    block.write(model.ADDR_LOOP_GAINS, make_cases.TRACK_GAINS.register())
    block.write(model.ADDR_CONTROL, model.CONTROL_LOOP_ENABLE)
    for number, (satellite, (code_error, doppler_error, offset_error)) in enumerate(
            zip(satellites, errors)):
        block.write(model.channel_address(number, model.CH_PRN), satellite.prn)
        block.write(model.channel_address(number, model.CH_CODE_RATE),
                    model.code_rate_register(model.chip_rate(satellite), SAMPLE_RATE))
        block.write(model.channel_address(number, model.CH_CODE_PHASE),
                    make_cases.code_phase_register(satellite.code_phase + code_error))
        block.write(model.channel_address(number, model.CH_CARRIER_RATE),
                    model.carrier_rate_register(satellite.doppler + doppler_error, SAMPLE_RATE))
        for b in range(3):
            block.write(model.channel_address(number, model.CH_OFFSET1 + b),
                        make_cases.offset_register(satellite.antenna_phases[b] + offset_error))
    block.write(model.ADDR_CHANNEL_ENABLE, 7)
    count = 12 * 2100
    block.samples(model.synthesize(satellites, count, SAMPLE_RATE, noise=1.0, seed=3))

    assert block.state_valid == 7
    assert block.dump_overrun == 0
    for channel, satellite in zip(block.channels, satellites):
        doppler = model.signed(channel.carrier_rate, 32) / 2**32 * SAMPLE_RATE
        assert abs(doppler - satellite.doppler) < 20
        true_code = satellite.code_phase + model.chip_rate(satellite) * count / SAMPLE_RATE
        code_error = wrapped_cycles((channel.chip + channel.fraction / 2**32 - true_code) / 1023)
        assert abs(code_error * 1023) < 0.05
        for b in range(3):
            offset = model.signed(channel.offsets[b], 24) / 65536
            assert abs(wrapped_cycles(offset - satellite.antenna_phases[b])) < 0.06


# history and scorer

HISTORY_CHANNELS = 10


def history_block():
    block = model.Block(num_channels=HISTORY_CHANNELS)
    for number in range(HISTORY_CHANNELS):
        block.write(model.channel_address(number, model.CH_OFFSET1), 0x001000 * (number + 1))
        block.write(model.channel_address(number, model.CH_OFFSET2), 0xFFF000 - 0x100 * number)
        block.write(model.channel_address(number, model.CH_OFFSET3), 0x7FFF00)
    block.write(model.ADDR_CHANNEL_ENABLE, (1 << HISTORY_CHANNELS) - 1)
    return block


def test_history_rows_and_epoch():
    block = history_block()
    for _ in range(5):
        block.tic()
    block.write(model.ADDR_CONTROL, model.CONTROL_HISTORY_HOLD)
    block.tic()
    block.write(model.ADDR_CONTROL, 0)
    block.tic()
    assert block.read(model.ADDR_EPOCH) == 6 << 16 | 7
    assert block.valid_epochs[:HISTORY_CHANNELS] == [6] * HISTORY_CHANNELS
    assert block.read(model.history_address(0, 0, 5, 0)) == 0x0020_0010
    assert block.read(model.history_address(1, 2, 0, 0)) == 0xFFE7_FFE8
    assert block.read(model.history_address(2, 1, 3, 1)) == 0x7FFF_7FFF
    with pytest.raises(model.UnknownValue):
        block.read(model.history_address(0, 2, 0, 1))
    with pytest.raises(model.UnknownValue):
        block.read(model.history_address(0, 0, 6, 0))


def test_scorer_window_and_cosine():
    block = history_block()
    for _ in range(10):
        block.tic()
    block.write(model.ADDR_CHANNEL_ENABLE, (1 << HISTORY_CHANNELS) - 1 - 2)
    block.write(model.ADDR_CHANNEL_ENABLE, (1 << HISTORY_CHANNELS) - 1)
    for _ in range(4):
        block.tic()
    for b in range(3):
        phases = []
        for slot in range(model.NUM_SLOTS):
            latest = block.history[b][slot][13] or 0
            shift = 128 if slot == 4 else 0
            phases.append(latest + shift)
        for pair in range(model.NUM_SLOTS // 2):
            word = model.predicted_word(phases[2 * pair], phases[2 * pair + 1])
            block.write(model.predicted_address(b, pair), word)
    block.write(model.ADDR_SCORER_CONTROL, 1)
    assert block.read(model.ADDR_SCORER_STATUS) == 0x0104
    scores = [block.read(model.score_address(slot)) for slot in range(model.NUM_SLOTS)]
    assert scores[0] == 3 * 14 * 127
    assert scores[1] == 3 * 4 * 127
    assert scores[4] == (-3 * 14 * 127) & model.MASK32
    assert scores[10:] == [0, 0]
    assert block.read(model.ADDR_SCORER_STATUS) == 0x0100


def test_scorer_holds_second_candidate_until_read():
    block = history_block()
    block.tic()
    block.write(model.ADDR_SCORER_CONTROL, 1)
    first = list(block.scores)
    block.write(model.predicted_address(0, 0), model.predicted_word(64, 0))
    block.write(model.ADDR_SCORER_CONTROL, 1)
    assert block.read(model.ADDR_SCORER_STATUS) == 0x0106
    assert block.scores == first
    for slot in range(model.NUM_SLOTS):
        block.read(model.score_address(slot))
    assert block.read(model.ADDR_SCORER_STATUS) == 0x0204
    assert block.scores != first


def test_access_errors():
    block = model.Block(num_channels=10)
    assert block.read(model.ADDR_BLOCK_ID) == 0x5042010A
    with pytest.raises(model.AccessError):
        block.write(model.channel_address(0, model.CH_STATUS), 1)
    with pytest.raises(model.AccessError):
        block.write(model.ADDR_EPOCH, 1)
    with pytest.raises(model.AccessError):
        block.read(model.channel_address(10, model.CH_PRN))
    with pytest.raises(model.AccessError):
        block.read(0x003C)
    with pytest.raises(model.NotModelled):
        block.read(model.ADDR_DUMP_CYCLES)


# case files

def case_lines(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.GENERATED
    return [line for line in lines if not line.startswith("//")]


@pytest.mark.parametrize("name", ["track", "history"])
def test_case_files(name):
    commands = case_lines(CASES / f"{name}.hex")
    entries = case_lines(CASES / f"{name}_stream.hex")
    assert all(re.fullmatch(r"[0-9a-f]{13}", line) for line in commands)
    assert all(re.fullmatch(r"[0-9a-f]{5}", line) for line in entries)
    assert commands[-1] == "0" * 13
    streamed = sum(int(line[5:], 16) for line in commands if line[0] == "4")
    assert streamed == len(entries) < make_cases.STREAM_LIMIT


def test_workload_stream():
    entries = case_lines(CASES / "workload_stream.hex")
    tics = [position for position, line in enumerate(entries) if int(line, 16) >> 17]
    assert len(entries) >= 20000
    assert all(int(line, 16) >> 16 & 1 for line in entries)
    assert tics == list(range(0, len(entries), make_cases.TIC_SPACING))
    assert len(entries) % make_cases.TIC_SPACING == 0
