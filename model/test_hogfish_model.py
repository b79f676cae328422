# Reference model tests

import random
from copy import deepcopy

import pytest

import make_vectors
from hogfish_model import (
    BYTE_MASK,
    GREEN,
    PACKET_MASK,
    RED,
    ROWS,
    TABLES,
    YELLOW,
    HogfishModel,
    MeterState,
    Packet,
    Profile,
    Request,
    TableEntry,
    decode,
)


def write_table(model, table, lane, shift=0, base=0, enable=True):
    entry = TableEntry(enable, lane, shift, base)
    assert model.request(Request(1, table=table, entry=entry).encode()) == [0x1000_0000_0000_0000]


def write_profile(model, lane, meter, profile):
    assert model.request(Request(3, lane=lane, meter=meter, profile=profile).encode()) == [0x3000_0000_0000_0000]


def hits(*slots):
    return tuple(slots) + (None,) * (4 - len(slots))


def nonzero_counters(model):
    return {
        (lane, row): model.counter(lane, row)
        for lane in range(model.lanes)
        for row in range(ROWS)
        if model.counter(lane, row)
    }


# reset


def test_reset_state_is_all_zero():
    model = HogfishModel()
    write_table(model, 0, lane=1)
    write_profile(model, 0, 3, Profile(cir=5, pir=5, cbs=9, pbs=9, aware=True))
    model.packet(Packet(hits=hits((0, 7)), meters=(3, None), length=10), time=40)
    model.conflicts[2] = 17

    model.reset()

    assert nonzero_counters(model) == {}
    assert all(model.request(Request(2, table=t).encode()) == [0x2000_0000_0000_0000] for t in range(TABLES))
    assert all(model.request(Request(7, lane=lane).encode()) == [0x7000_0000_0080_0000] for lane in range(8))
    assert model.profiles[0][3] == Profile()
    assert model.meters[0][3] == MeterState()


def test_lanes_parameter_range():
    for lanes in (3, 11):
        with pytest.raises(ValueError):
            HogfishModel(lanes)
    assert HogfishModel(4).lanes == 4
    assert HogfishModel(10).lanes == 10


# hit resolution


@pytest.mark.parametrize(
    "shift, base, index, row",
    [
        (0, 0, 0x0042, 0x42),
        (4, 250, 0x0123, 12),
        (8, 0x10, 0xABCD, 0xBB),
        (0, 1, 0xFFFF, 0),
        (15, 255, 0xFFFF, 0),
        (15, 127, 0x7FFF, 127),
        (12, 0x80, 0xF000, 0x8F),
    ],
)
def test_row_formula(shift, base, index, row):
    model = HogfishModel()
    write_table(model, 3, lane=2, shift=shift, base=base)
    model.packet(Packet(hits=hits((3, index)), length=100), time=0)
    assert nonzero_counters(model) == {(2, row): 1 << 36 | 100}


def test_disabled_table_and_lane_at_or_above_lanes_have_no_effect():
    model = HogfishModel(lanes=4)
    write_table(model, 0, lane=4)
    write_table(model, 1, lane=15)
    write_table(model, 2, lane=0, enable=False)
    model.packet(Packet(hits=hits((0, 1), (1, 1), (2, 1), (5, 1)), length=64), time=0)
    assert nonzero_counters(model) == {}
    assert model.conflicts == [0, 0, 0, 0]


def test_lane_nine_resolves_only_with_ten_lanes():
    for lanes, expected in ((8, {}), (10, {(9, 4): 1 << 36 | 1})):
        model = HogfishModel(lanes)
        write_table(model, 6, lane=9, base=4)
        model.packet(Packet(hits=hits((6, 0)), length=1), time=0)
        assert nonzero_counters(model) == expected


def test_hits_to_one_lane_and_row_coalesce():
    model = HogfishModel()
    write_table(model, 0, lane=1)
    write_table(model, 5, lane=1, shift=8, base=0x10)
    model.packet(Packet(hits=hits((0, 0x20), (5, 0x1000), (0, 0x20)), length=64), time=0)
    assert nonzero_counters(model) == {(1, 0x20): 3 << 36 | 192}
    assert model.conflicts[1] == 0


def test_different_rows_keep_lowest_resolving_slot_and_count_conflicts():
    model = HogfishModel()
    write_table(model, 0, lane=1)
    write_table(model, 1, lane=3)
    write_table(model, 2, lane=1, enable=False)
    packet = Packet(hits=(None, (0, 6), (0, 5), (0, 6)), length=10)
    model.packet(packet, time=0)
    model.packet(Packet(hits=((2, 9), (0, 7), (1, 7), (0, 6)), length=3), time=0)

    assert nonzero_counters(model) == {(1, 6): 2 << 36 | 20, (1, 7): 1 << 36 | 3, (3, 7): 1 << 36 | 3}
    assert model.conflicts == [0, 2, 0, 0, 0, 0, 0, 0]


def test_conflict_counter_saturates_and_clears():
    model = HogfishModel()
    write_table(model, 0, lane=1)
    model.conflicts[1] = 65534
    model.packet(Packet(hits=hits((0, 1), (0, 2), (0, 3), (0, 4)), length=1), time=0)
    assert model.conflicts[1] == 65535

    model.packet(Packet(hits=hits((0, 1), (0, 2)), length=1), time=0)
    assert model.request(Request(7, tag=0x11, lane=1, clear=True).encode()) == [0x7110_0000_0080_FFFF]
    assert model.request(Request(7, tag=0x12, lane=1).encode()) == [0x7120_0000_0080_0000]


def test_back_to_back_packets_to_one_row_all_count():
    model = HogfishModel()
    write_table(model, 0, lane=0)
    write_table(model, 1, lane=0, shift=4)
    lengths = [0, 1, 16383, 500, 64]
    for length in lengths:
        model.packet(Packet(hits=hits((0, 0x21), (1, 0x210)), length=length), time=0)
    assert model.counter(0, 0x21) == 10 << 36 | 2 * sum(lengths)


def test_counters_wrap():
    model = HogfishModel()
    write_table(model, 0, lane=0)
    model.packets[0][9] = PACKET_MASK
    model.bytes[0][9] = BYTE_MASK - 9
    model.packet(Packet(hits=hits((0, 9)), length=20), time=0)
    assert model.counter(0, 9) == 0 << 36 | 10

    model.packets[0][9] = PACKET_MASK - 1
    model.bytes[0][9] = BYTE_MASK
    model.packet(Packet(hits=hits((0, 9), (0, 9), (0, 9)), length=16383), time=0)
    assert model.counter(0, 9) == 1 << 36 | 3 * 16383 - 1


# configuration messages


def test_table_write_and_read_words():
    model = HogfishModel()
    assert model.request([0x15A3_0000_0001_2410]) == [0x15A0_0000_0000_0000]
    assert model.tables[3] == TableEntry(True, 2, 4, 0x10)
    assert model.request([0x2A73_0000_0000_0000]) == [0x2A70_0000_0001_2410]


def test_unnamed_bits_are_ignored():
    model = HogfishModel()
    assert model.request([0x15A3_FFFF_FFFF_2410]) == [0x15A0_0000_0000_0000]
    assert model.request([0x2A73_FFFF_FFFF_FFFF]) == [0x2A70_0000_0001_2410]
    assert model.request([0x3015_8012_3456_789A, 0xFFFF_0000_0100_0002]) == [0x3010_0000_0000_0000]
    assert model.profiles[1][0] == Profile(cir=1, pir=2, cbs=0x12345, pbs=0x6789A, aware=False)
    assert model.request([0x4003_FFFF_FFFF_FF05]) == [0x4000_0000_0000_0000, 0]
    assert model.request([0x7003_FFFF_FFFF_FFFE]) == [0x7000_0000_0080_0000]


def test_profile_write_words():
    model = HogfishModel()
    words = [0x3019_5512_3456_789A, 0x0000_ABCD_EF12_3456]
    assert model.request(words) == [0x3010_0000_0000_0000]
    assert model.profiles[1][0x55] == Profile(cir=0xABCDEF, pir=0x123456, cbs=0x12345, pbs=0x6789A, aware=True)
    assert model.profiles[0][0x55] == Profile()


def test_profile_write_keeps_meter_state():
    model = HogfishModel()
    write_profile(model, 0, 9, Profile(cir=0x1000, pir=0x1000, cbs=100, pbs=100))
    model.packet(Packet(meters=(9, None), length=30), time=50)
    before = model.meters[0][9]
    write_profile(model, 0, 9, Profile(cir=7, pir=7, cbs=1, pbs=1, aware=True))
    assert model.meters[0][9] == before == MeterState(20 << 12, 20 << 12, 50)


def test_counter_read_clear_and_read_and_clear_words():
    model = HogfishModel()
    write_table(model, 0, lane=2, base=12)
    model.packet(Packet(hits=hits((0, 0)), length=0x1234), time=0)
    model.packet(Packet(hits=hits((0, 1)), length=7), time=0)
    value = 1 << 36 | 0x1234

    assert model.request([0x4332_0000_0000_000C]) == [0x4330_0000_0000_0000, value]
    assert model.request([0x6342_0000_0000_000C]) == [0x6340_0000_0000_0000, value]
    assert model.request([0x4352_0000_0000_000C]) == [0x4350_0000_0000_0000, 0]
    assert model.request([0x5362_0000_0000_000D]) == [0x5360_0000_0000_0000]
    assert model.request([0x4372_0000_0000_000D]) == [0x4370_0000_0000_0000, 0]


def test_status_reports_lane_count():
    assert HogfishModel(10).request([0x7009_0000_0000_0000]) == [0x7000_0000_00A0_0000]
    assert HogfishModel(4).request([0x7003_0000_0000_0000]) == [0x7000_0000_0040_0000]


@pytest.mark.parametrize("header", [0x0420_0000_0000_0000, 0x8420_0000_0000_0001, 0xF421_1111_2222_3333])
def test_unknown_opcode_is_an_error_with_opcode_zero(header):
    model = HogfishModel()
    assert model.request([header]) == [0x0422_0000_0000_0000]
    assert model.request([header, 0, 0]) == [0x0422_0000_0000_0000]
    assert model.tables == HogfishModel().tables


def test_wrong_length_is_an_error_and_changes_nothing():
    model = HogfishModel()
    write_table(model, 0, lane=0)
    model.packet(Packet(hits=hits((0, 5)), length=9), time=0)

    # one word too many
    assert model.request([0x1773_0000_0001_2410, 0]) == [0x1772_0000_0000_0000]
    assert model.request([0x6770_0000_0000_0005, 0, 0]) == [0x6772_0000_0000_0000]

    # ends early
    assert model.request([0x3781_0000_0000_0000]) == [0x3782_0000_0000_0000]

    # three words for a two-word message
    assert model.request([0x3781_0000_0000_0000, 5, 5]) == [0x3782_0000_0000_0000]

    assert model.tables[3] == TableEntry()
    assert model.profiles[1][0] == Profile()
    assert model.counter(0, 5) == 1 << 36 | 9


def test_lane_at_or_above_lanes_is_an_error():
    model = HogfishModel(lanes=6)
    model.conflicts[5] = 4
    for header in (0x4016_0000_0000_0000, 0x5026_0000_0000_0000, 0x603F_0000_0000_0000, 0x7046_0000_0000_0001):
        opcode_tag = header & 0xFFF0_0000_0000_0000
        assert model.request([header]) == [opcode_tag | 2 << 48]
    assert model.request([0x7055_0000_0000_0001]) == [0x7050_0000_0060_0004]


def test_request_encoding_round_trip():
    requests = [
        Request(1, 0x01, table=15, entry=TableEntry(True, 9, 15, 255)),
        Request(2, 0x02, table=7),
        Request(3, 0xFF, lane=1, meter=127, profile=Profile(0xFFFFFF, 1, 0xFFFFF, 0, True)),
        Request(4, 0x04, lane=3, row=255),
        Request(5, 0x05, lane=0, row=128),
        Request(6, 0x06, lane=7, row=1),
        Request(7, 0x07, lane=2, clear=True),
    ]
    for request in requests:
        assert decode(request.encode()) == request


def test_stream_marks_last_word_of_each_response():
    model = HogfishModel()
    beats = [(1, 0x1010_0000_0001_0000), (0, 0x3020_0000_0000_0000), (1, 0), (1, 0x4030_0000_0000_0000)]
    assert model.configure(beats) == [
        (1, 0x1010_0000_0000_0000),
        (1, 0x3020_0000_0000_0000),
        (0, 0x4030_0000_0000_0000),
        (1, 0),
    ]


# meters


def meter_run(model, lane, meter, steps):
    colors = []
    for time, length, color in steps:
        packet = Packet(meters=(meter, None) if lane == 0 else (None, meter), length=length, color=color)
        colors.append(model.packet(packet, time) >> 2 * lane & 3)
    return colors


def test_zero_profile_marks_red_except_zero_length():
    model = HogfishModel()
    steps = [(0, 1, GREEN), (5, 16383, GREEN), (9, 0, RED), (10, 0, GREEN), (11, 1, YELLOW)]
    assert meter_run(model, 1, 100, steps) == [RED, RED, GREEN, GREEN, RED]


def test_color_blind_marker():
    model = HogfishModel()
    write_profile(model, 0, 4, Profile(cir=0x1000, pir=0x2000, cbs=100, pbs=200))

    assert meter_run(model, 0, 4, [(150, 100, RED)]) == [GREEN]
    assert model.meters[0][4] == MeterState(0, 100 << 12, 150)

    assert meter_run(model, 0, 4, [(160, 50, GREEN)]) == [YELLOW]
    assert model.meters[0][4] == MeterState(10 << 12, 70 << 12, 160)

    assert meter_run(model, 0, 4, [(160, 80, GREEN), (160, 0, RED)]) == [RED, GREEN]
    assert model.meters[0][4] == MeterState(10 << 12, 70 << 12, 160)


def test_color_aware_marker():
    model = HogfishModel()
    write_profile(model, 1, 4, Profile(cir=0x1000, pir=0x2000, cbs=100, pbs=200, aware=True))
    steps = [
        (1000, 10, YELLOW),
        (1000, 10, RED),
        (1000, 10, 3),
        (1000, 10, GREEN),
        (1000, 95, GREEN),
        (1000, 90, YELLOW),
    ]
    assert meter_run(model, 1, 4, steps) == [YELLOW, RED, RED, GREEN, YELLOW, RED]
    assert model.meters[1][4] == MeterState(90 << 12, 85 << 12, 1000)


def test_invalid_meter_slot_returns_input_color():
    model = HogfishModel()
    assert model.packet(Packet(meters=(None, None), length=5, color=3), time=0) == 0b1111
    assert model.packet(Packet(meters=(None, 2), length=5, color=3), time=0) == RED << 2 | 3
    assert model.packet(Packet(meters=(2, None), length=0, color=1), time=0) == 1 << 2 | GREEN
    assert model.meters[1][2] == MeterState(0, 0, 0)


def test_meter_lanes_are_independent():
    model = HogfishModel()
    write_profile(model, 0, 5, Profile(cir=0x1000, pir=0x1000, cbs=50, pbs=50))
    color = model.packet(Packet(meters=(5, 5), length=40), time=100)
    assert color == RED << 2 | GREEN
    assert model.meters[1][5] == MeterState(0, 0, 100)


def test_refill_is_clamped_to_burst():
    model = HogfishModel()
    write_profile(model, 0, 1, Profile(cir=0xFFFFFF, pir=0xFFFFFF, cbs=300, pbs=0xFFFFF))
    assert meter_run(model, 0, 1, [(1, 301, GREEN), (2, 300, GREEN), (2, 1, GREEN)]) == [YELLOW, GREEN, YELLOW]
    assert model.meters[0][1].tc == 0


def test_refill_is_exact_up_to_the_elapsed_clamp():
    model = HogfishModel()
    write_profile(model, 0, 0, Profile(cir=1, pir=1, cbs=0xFFFFF, pbs=0xFFFFF))
    full = 0xFFFFF << 12

    meter_run(model, 0, 0, [(full - 1, 0, GREEN)])
    assert model.meters[0][0].tc == full - 1

    model.meters[0][0] = MeterState()
    meter_run(model, 0, 0, [(full, 0, GREEN)])
    assert model.meters[0][0].tc == full


@pytest.mark.parametrize("idle", [1 << 32, 1 << 40, (1 << 48) - 1])
def test_elapsed_clamp_beyond_32_bits(idle):
    model = HogfishModel()
    write_profile(model, 0, 0, Profile(cir=1, pir=3, cbs=0xFFFFF, pbs=0xFFFFF))
    meter_run(model, 0, 0, [(idle, 0, GREEN)])
    assert model.meters[0][0] == MeterState(0xFFFFF << 12, 0xFFFFF << 12, idle)


def test_time_wraps_at_48_bits():
    model = HogfishModel()
    write_profile(model, 0, 2, Profile(cir=0x1000, pir=0x10000, cbs=1000, pbs=65532))
    steps = [((1 << 48) - 10, 1000, GREEN), (5, 16, GREEN), (5, 15, GREEN)]
    assert meter_run(model, 0, 2, steps) == [GREEN, YELLOW, GREEN]
    assert model.meters[0][2] == MeterState(0, (65532 - 1000 + 15 * 16 - 31) << 12, 5)


# 10 s idle at about 1 Mb/s with a 500,000-byte burst


class ElapsedClamp28(HogfishModel):
    elapsed_limit = (1 << 28) - 1


def check_slow_meter_refills_full_burst(model_class):
    model = model_class()
    write_profile(model, 1, 77, Profile(cir=2, pir=0xFFFFFF, cbs=500_000, pbs=0xFFFFF))
    assert meter_run(model, 1, 77, [(1000, 16383, GREEN)]) == [YELLOW]

    idle_end = 1000 + 2_500_000_000
    meter_run(model, 1, 77, [(idle_end, 0, GREEN)])
    assert model.meters[1][77].tc == 500_000 << 12

    colors = meter_run(model, 1, 77, [(idle_end, 16383, GREEN)] * 31)
    assert colors == [GREEN] * 30 + [YELLOW]


def test_slow_meter_refills_full_burst():
    check_slow_meter_refills_full_burst(HogfishModel)


def test_slow_meter_check_catches_28_bit_clamp():
    with pytest.raises(AssertionError):
        check_slow_meter_refills_full_burst(ElapsedClamp28)

    model = ElapsedClamp28()
    write_profile(model, 1, 77, Profile(cir=2, pir=0xFFFFFF, cbs=500_000, pbs=0xFFFFF))
    meter_run(model, 1, 77, [(2_500_000_000, 0, GREEN)])
    assert model.meters[1][77].tc == 2 * ((1 << 28) - 1)
    assert meter_run(model, 1, 77, [(2_500_000_000, 16383, GREEN)] * 9) == [GREEN] * 8 + [YELLOW]


# meter profile read, release 1.1


def read_profile(model, lane, meter, tag=0):
    return model.request(Request(8, tag, lane=lane, meter=meter).encode())


def read_answer(profile, tag=0):
    return [0x8000_0000_0000_0000 | tag << 52 | profile.read_result(), profile.read_rates()]


def model_state(model):
    return model.tables, model.packets, model.bytes, model.conflicts, model.profiles, model.meters


def random_profile(rng, aware):
    return Profile(rng.getrandbits(24), rng.getrandbits(24), rng.getrandbits(20), rng.getrandbits(20), aware)


def test_release_argument():
    assert HogfishModel().release == "1.0"
    assert HogfishModel(10, release="1.1").release == "1.1"
    assert HogfishModel(10, release="1.3").release == "1.3"
    for release in ("1.2", "1", 1.1):
        with pytest.raises(ValueError):
            HogfishModel(release=release)


def test_profile_read_after_reset_is_zero():
    model = HogfishModel(10, release="1.1")
    for lane in (0, 1):
        for meter in (0, 1, 64, 127):
            assert read_profile(model, lane, meter, tag=0x3C) == [0x83C0_0000_0000_0000, 0]

    write_profile(model, 1, 64, Profile(cir=9, pir=9, cbs=9, pbs=9, aware=True))
    model.reset()
    assert read_profile(model, 1, 64) == [0x8000_0000_0000_0000, 0]


def test_profile_read_words():
    model = HogfishModel(release="1.1")
    assert model.request([0x3019_5512_3456_789A, 0x0000_ABCD_EF12_3456]) == [0x3010_0000_0000_0000]
    assert model.request([0x8A01_5500_0000_0000]) == [0x8A00_0112_3456_789A, 0x0000_ABCD_EF12_3456]
    assert model.request([0x8A00_5500_0000_0000]) == [0x8A00_0000_0000_0000, 0]

    # color-blind, all ones elsewhere
    assert model.request([0x3020_7FFF_FFFF_FFFF, 0xFFFF_FFFF_FFFF_FFFF]) == [0x3020_0000_0000_0000]
    assert model.request([0x8BB0_7F00_0000_0000]) == [0x8BB0_00FF_FFFF_FFFF, 0x0000_FFFF_FFFF_FFFF]


def test_profile_read_ignores_unnamed_bits():
    model = HogfishModel(release="1.1")
    profile = Profile(cir=0x123456, pir=0x654321, cbs=0xABCDE, pbs=0x13579, aware=True)
    write_profile(model, 1, 0x2A, profile)

    # bit 51 is the write's aware bit and means nothing in a read
    assert model.request([0x8779_AAFF_FFFF_FFFF]) == read_answer(profile, tag=0x77)
    assert model.request([0x8776_AAFF_FFFF_FFFF]) == [0x8770_0000_0000_0000, 0]


@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("aware", [False, True])
def test_profile_write_then_read(lane, aware):
    rng = random.Random(lane * 2 + aware)
    model = HogfishModel(10, release="1.1")
    ones = Profile(0xFFFFFF, 0xFFFFFF, 0xFFFFF, 0xFFFFF, aware)
    written = {0: ones, 127: ones}
    for meter in rng.sample(range(1, 127), 20):
        written[meter] = random_profile(rng, aware)
    for meter, profile in written.items():
        write_profile(model, lane, meter, profile)

    for tag, (meter, profile) in enumerate(written.items()):
        assert read_profile(model, lane, meter, tag) == read_answer(profile, tag)
        assert read_profile(model, 1 - lane, meter, tag) == [0x8000_0000_0000_0000 | tag << 52, 0]
    assert read_profile(model, lane, 0) == [0x8000_01FF_FFFF_FFFF if aware else 0x8000_00FF_FFFF_FFFF, 0xFFFF_FFFF_FFFF]


def test_profile_read_returns_the_latest_write():
    model = HogfishModel(release="1.1")
    first = Profile(cir=1, pir=2, cbs=3, pbs=4, aware=True)
    second = Profile(cir=5, pir=6, cbs=7, pbs=8)
    write_profile(model, 0, 3, first)
    assert read_profile(model, 0, 3) == [0x8000_0100_0030_0004, 0x0000_0000_0100_0002]
    write_profile(model, 0, 7, second)
    assert read_profile(model, 0, 3) == read_answer(first)
    write_profile(model, 0, 3, second)
    assert read_profile(model, 0, 3) == [0x8000_0000_0070_0008, 0x0000_0000_0500_0006]


def test_profile_read_changes_nothing():
    model = HogfishModel(10, release="1.1")
    write_table(model, 2, lane=4)
    write_profile(model, 1, 9, Profile(cir=0x800, pir=0x1000, cbs=1500, pbs=3000, aware=True))
    model.packet(Packet(hits=hits((2, 17)), meters=(None, 9), length=700), time=30)
    model.conflicts[4] = 3

    before = deepcopy(model_state(model))
    for lane, meter in ((1, 9), (0, 9), (1, 10)):
        read_profile(model, lane, meter)
    assert model_state(model) == before


# a read that reuses the profile write's take, as a model fault


class ReadWritesRow(HogfishModel):
    def execute(self, request):
        if request.opcode == 3 and not request.error:
            self.last_rates = request.profile
        answer = super().execute(request)
        if request.opcode == 8 and not request.error:
            rates = getattr(self, "last_rates", Profile())
            self.profiles[request.lane][request.meter] = Profile(rates.cir, rates.pir)
        return answer


def check_read_keeps_colors(model_class):
    steps = [
        (50_000, 16383, GREEN),
        (50_000, 16383, GREEN),
        (50_000, 16383, GREEN),
        (50_010, 7000, GREEN),
        (50_100, 300, GREEN),
        (50_110, 200, GREEN),
        (50_120, 50, YELLOW),
        (50_130, 10, RED),
        (50_140, 60, GREEN),
    ]
    first = Profile(cir=0x1000, pir=0x3000, cbs=40_000, pbs=40_000, aware=True)
    second = Profile(cir=0x10_0000, pir=0x20_0000, cbs=100, pbs=200)
    colors = []
    answers = []
    for with_reads in (False, True):
        model = model_class(10, release="1.1")
        write_profile(model, 0, 3, first)
        write_profile(model, 0, 7, second)
        marked = []
        for step in steps:
            if with_reads:
                answers.append(read_profile(model, 0, 3))
            marked += meter_run(model, 0, 3, [step])
        colors.append(marked)
    assert colors[0] == [GREEN, GREEN, RED, GREEN, GREEN, YELLOW, YELLOW, RED, GREEN]
    assert colors[1] == colors[0], f"colors with reads {colors[1]}, without {colors[0]}"
    assert answers == [read_answer(first)] * len(steps)


def test_profile_read_keeps_colors():
    check_read_keeps_colors(HogfishModel)


def test_read_check_catches_a_read_that_writes_the_row():
    with pytest.raises(AssertionError, match="colors with reads"):
        check_read_keeps_colors(ReadWritesRow)

    model = ReadWritesRow(release="1.1")
    write_profile(model, 0, 3, Profile(cir=0x1000, pir=0x3000, cbs=40_000, pbs=40_000))
    write_profile(model, 0, 7, Profile(cir=0x10_0000, pir=0x20_0000, cbs=100, pbs=200))
    read_profile(model, 0, 3)
    assert meter_run(model, 0, 3, [(50, 64, GREEN)] * 3) == [RED] * 3


def test_profile_read_errors():
    model = HogfishModel(release="1.1")
    write_profile(model, 0, 1, Profile(cir=1, pir=1, cbs=1, pbs=1))
    before = deepcopy(model_state(model))

    # too long, answered with opcode 8
    assert model.request([0x8420_0100_0000_0000, 0]) == [0x8422_0000_0000_0000]
    assert model.request([0x8430_0100_0000_0000, 0, 0]) == [0x8432_0000_0000_0000]

    # still unknown, answered with opcode 0
    for opcode in (0, 9, 10, 11, 12, 13, 14, 15):
        header = opcode << 60 | 0x55 << 52 | 0x0001_0100_0000_0000
        assert model.request([header]) == [0x0552_0000_0000_0000]
        assert model.request([header, 0]) == [0x0552_0000_0000_0000]
    assert model_state(model) == before


def test_release_one_zero_answers_opcode_eight_as_unknown():
    for model in (HogfishModel(), HogfishModel(10, release="1.0")):
        write_profile(model, 0, 1, Profile(cir=1, pir=1, cbs=1, pbs=1))
        assert model.request([0x8420_0100_0000_0000]) == [0x0422_0000_0000_0000]
        assert model.request([0x8420_0100_0000_0000, 0]) == [0x0422_0000_0000_0000]
        assert decode([0x8420_0100_0000_0000]) == Request(0, 0x42, error=True)


def test_profile_read_round_trip_and_stream():
    request = Request(8, 0xE1, lane=1, meter=100)
    assert request.encode() == [0x8E11_6400_0000_0000]
    assert decode(request.encode(), "1.1") == request

    model = HogfishModel(release="1.1")
    write_profile(model, 1, 100, Profile(cir=0xA, pir=0xB, cbs=0xC, pbs=0xD))
    beats = [(1, 0x8E11_6400_0000_0000), (1, 0x8E20_6400_0000_0000), (0, 0x8E31_6400_0000_0000), (1, 0)]
    assert model.configure(beats) == [
        (0, 0x8E10_0000_00C0_000D),
        (1, 0x0000_0000_0A00_000B),
        (0, 0x8E20_0000_0000_0000),
        (1, 0),
        (1, 0x8E32_0000_0000_0000),
    ]


# revision in the status result, release 1.3


def test_status_carries_revision_from_release_1_3():
    for release, revision in (("1.0", 0), ("1.1", 0), ("1.3", 2)):
        model = HogfishModel(10, release=release)
        write_table(model, 0, lane=4)
        model.packet(Packet(hits=hits((0, 1), (0, 2), (0, 3)), length=1), time=0)
        assert model.request([0x7314_0000_0000_0001]) == [0x7310_0000_00A0_0002 | revision << 24]
        assert model.request([0x7324_0000_0000_0000]) == [0x7320_0000_00A0_0000 | revision << 24]
        assert model.request([0x7334_FFFF_FFFF_FFFE]) == [0x7330_0000_00A0_0000 | revision << 24]
    assert HogfishModel(4, release="1.3").request([0x7003_0000_0000_0000]) == [0x7000_0000_0240_0000]


def test_status_error_carries_no_revision():
    model = HogfishModel(10, release="1.3")
    assert model.request([0x7A4A_0000_0000_0000]) == [0x7A42_0000_0000_0000]
    assert model.request([0x7A4F_0000_0000_0001]) == [0x7A42_0000_0000_0000]
    assert model.request([0x7A40_0000_0000_0000, 0]) == [0x7A42_0000_0000_0000]


def check_revision_alone(older, newer):
    for name in ("setup.hex", "stimulus.hex", "expect_colors.hex", "final.hex"):
        assert newer[name] == older[name], name
    older_answers = list(make_vectors.messages(older["expect_responses.hex"][1]))
    newer_answers = list(make_vectors.messages(newer["expect_responses.hex"][1]))
    assert len(newer_answers) == len(older_answers)
    statuses = 0
    for old, new in zip(older_answers, newer_answers):
        if new[0] >> 60 == 7 and new[0] >> 48 & 0xF == 0:
            statuses += 1
            assert old[0] >> 24 & 0xF == 0 and new == [old[0] | 2 << 24], f"status answer {new[0]:016x}"
        else:
            assert new == old
    assert statuses == 25


def test_release_1_3_vectors_differ_from_release_1_1_in_the_revision_alone():
    older, _ = make_vectors.build("1.1")
    newer, _ = make_vectors.build("1.3")
    check_revision_alone(older, newer)


# a status result without the revision, as a model fault


class NoRevision(HogfishModel):
    def execute(self, request):
        answer = super().execute(request)
        if request.opcode == 7 and answer[0] >> 48 & 0xF == 0:
            answer = [answer[0] & ~(0xF << 24)]
        return answer


def test_revision_check_catches_a_status_without_the_revision(monkeypatch):
    older, _ = make_vectors.build("1.1")
    monkeypatch.setattr(make_vectors, "HogfishModel", NoRevision)
    newer, _ = make_vectors.build("1.3")
    with pytest.raises(AssertionError, match="status answer 7"):
        check_revision_alone(older, newer)


# vector sets


@pytest.mark.parametrize("release", ["1.0", "1.1", "1.3"])
def test_committed_vector_sets_are_current(release):
    files, _ = make_vectors.build(release)
    for name, (width, words) in files.items():
        committed = (make_vectors.OUTPUT[release] / name).read_text()
        assert committed == make_vectors.text(release, width, words), f"{name} of release {release}"


def test_vector_check_catches_a_read_that_writes_the_row(monkeypatch):
    plain, _ = make_vectors.build("1.0")
    files, reads = make_vectors.build("1.1")
    assert make_vectors.check_reads(files, reads, plain)

    monkeypatch.setattr(make_vectors, "HogfishModel", ReadWritesRow)
    files, reads = make_vectors.build("1.1")
    assert not make_vectors.check_reads(files, reads, plain)
