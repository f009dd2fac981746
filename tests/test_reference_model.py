"""Tests of the reference model against the rules of the Weaver-TLDL interface."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import weaver_ref as ref  # noqa: E402


def random_flit(generator, bits=ref.FLIT_BITS):
    return generator.getrandbits(bits)


def random_command(generator, tag=None, data_flits=None):
    return ref.Command(
        opcode=generator.getrandbits(4),
        tag=generator.getrandbits(6) if tag is None else tag,
        data_flits=generator.randrange(3) if data_flits is None else data_flits,
        address=generator.getrandbits(64),
        flags=generator.getrandbits(16),
    )


def random_response(generator, data_flits=None):
    return ref.Response(
        code=generator.randrange(2),
        tag=generator.getrandbits(6),
        data_flits=generator.randrange(3) if data_flits is None else data_flits,
        info=generator.getrandbits(34),
    )


# ----------------------------------------------------------------------
# Field positions
# ----------------------------------------------------------------------

def test_command_fields_sit_where_the_interface_puts_them():
    assert ref.Command(opcode=0xF).pack() == 0xF << 88
    assert ref.Command(tag=63).pack() == 63 << 82
    assert ref.Command(data_flits=3).pack() == 3 << 80
    assert ref.Command(address=(1 << 64) - 1).pack() == ((1 << 64) - 1) << 16
    assert ref.Command(flags=0xFFFF).pack() == 0xFFFF
    assert ref.Command(opcode=0xF, tag=63, data_flits=3, address=(1 << 64) - 1, flags=0xFFFF).pack() == (1 << 92) - 1


def test_response_fields_sit_where_the_interface_puts_them():
    assert ref.Response(code=0xF).pack() == 0xF << 42
    assert ref.Response(tag=63).pack() == 63 << 36
    assert ref.Response(data_flits=3).pack() == 3 << 34
    assert ref.Response(code=0xF, tag=63, data_flits=3, info=(1 << 34) - 1).pack() == (1 << 46) - 1


def test_link_field_positions():
    flit = ref.with_link_field(0, ref.LinkField(kind=0xF))
    assert flit == 0xF << 448
    assert ref.with_link_field(0, ref.LinkField(kind=0, run=0xF)) == 0xF << 452
    assert ref.with_link_field(0, ref.LinkField(kind=0, ack=0xFF)) == 0xFF << 456
    assert ref.with_link_field(0, ref.LinkField(kind=0, seq=0xFF)) == 0xFF << 464
    assert ref.with_link_field(0, ref.LinkField(kind=0, due=0xF)) == 0xF << 472
    assert ref.with_link_field(0, ref.LinkField(kind=0, crc=ref.CRC_MASK)) == ref.CRC_MASK << 476


def test_init_flit_carries_its_count_in_every_lane():
    flit = ref.make_init_flit(0x5A)
    words = ref.lane_words(flit)
    for first, _ in words:
        assert first == 0x005AA5C3
    for lane in range(6):
        assert words[lane][1] == 0x005AA5C3
    link = ref.link_field_of(flit)
    assert (link.kind, link.seq, link.ack, link.run) == (ref.KIND_INIT, 0x5A, 0, 0)
    assert link.crc == ref.crc_lone(flit)


# ----------------------------------------------------------------------
# CRC
# ----------------------------------------------------------------------

def test_bytewise_crc_matches_the_bitwise_definition():
    generator = random.Random(1)
    for _ in range(50):
        value = random_flit(generator)
        start = generator.getrandbits(36)
        assert ref.crc_update(start, value, 512) == ref.crc_update_bitwise(start, value, 512)


def test_crc_of_one_bit_follows_the_stated_steps():
    # A single 1 with a zero register feeds back once: shift, then add the polynomial.
    assert ref.crc_update_bitwise(0, 1, 1) == ref.CRC_POLY
    # A 0 with bit 35 set does the same.
    assert ref.crc_update_bitwise(1 << 35, 0, 1) == ref.CRC_POLY
    assert ref.crc_update_bitwise(1, 0, 1) == 2


def test_crc_field_is_taken_as_zero():
    generator = random.Random(2)
    body = ref.pack_control_body([random_command(generator)])
    flit = ref.with_link_field(body, ref.LinkField(kind=ref.KIND_CONTROL, run=0))
    crc = ref.crc_lone(flit)
    for crc_field in (0, ref.CRC_MASK, generator.getrandbits(36)):
        assert ref.crc_lone(ref.with_crc(flit, crc_field)) == crc


def test_every_single_bit_error_is_detected():
    generator = random.Random(3)
    data = [random_flit(generator) for _ in range(2)]
    closing = ref.with_link_field(
        ref.pack_control_body([random_command(generator, data_flits=0)]),
        ref.LinkField(kind=ref.KIND_CONTROL, ack=7))
    good = ref.crc_span(data, closing)
    for bit in range(ref.FLIT_BITS):
        assert ref.crc_span([data[0] ^ (1 << bit), data[1]], closing) != good
        assert ref.crc_span([data[0], data[1] ^ (1 << bit)], closing) != good
    for bit in range(ref.CRC_LSB):
        assert ref.crc_span(data, closing ^ (1 << bit)) != good


def test_bursts_up_to_36_bits_are_detected():
    generator = random.Random(4)
    closing = ref.with_link_field(0, ref.LinkField(kind=ref.KIND_IDLE))
    data = [random_flit(generator)]
    good = ref.crc_span(data, closing)
    for length in range(2, 37):
        for _ in range(20):
            start = generator.randrange(ref.FLIT_BITS - length + 1)
            burst = (1 | 1 << (length - 1) | generator.getrandbits(length)) & ((1 << length) - 1)
            burst |= 1 | 1 << (length - 1)
            assert ref.crc_span([data[0] ^ (burst << start)], closing) != good


# ----------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------

def test_pack_then_decode_gives_the_packets_back():
    generator = random.Random(5)
    for _ in range(300):
        items = []
        for _ in range(generator.randrange(ref.SLOTS_PER_FLIT + 1)):
            choice = generator.randrange(3)
            if choice == 0:
                items.append(random_command(generator))
            elif choice == 1:
                items.append(random_response(generator))
            else:
                items.append(ref.CreditReturn(*(generator.getrandbits(8) for _ in range(4))))
        flit = ref.make_control_flit(items, ack=generator.getrandbits(8))
        decoded, owners = ref.decode_control(flit)
        assert decoded == items
        expected_owners = []
        for item in items:
            expected_owners += [ref.owner_of(item)] * ref.data_flits_of(item)
        assert owners == expected_owners
        assert ref.link_field_of(flit).run == len(owners)


@pytest.mark.parametrize("slots", [2, 3, 4])
def test_slots_left_out_are_zero(slots):
    generator = random.Random(slots)
    items = [random_command(generator, data_flits=0) for _ in range(slots)]
    flit = ref.make_control_flit(items, slots=slots)
    assert ref.field_get(flit, 112 * slots, 448 - 112 * slots) == 0
    assert ref.decode_control(flit, slots)[0] == items
    with pytest.raises(ref.FormatError):
        ref.pack_control_body(items + [items[0]], slots)


def test_malformed_slots_are_refused():
    generator = random.Random(6)
    command = random_command(generator, data_flits=1)
    flit = ref.make_control_flit([command])
    with pytest.raises(ref.FormatError):
        ref.decode_control(ref.field_set(flit, 452, 4, 2))
    with pytest.raises(ref.FormatError):
        ref.decode_control(ref.field_set(flit, 108, 4, 7))
    with pytest.raises(ref.FormatError):
        ref.decode_control(flit | 1 << 100)
    response = ref.make_control_flit([random_response(generator, data_flits=0)])
    with pytest.raises(ref.FormatError):
        ref.decode_control(response | 1 << 60)


# ----------------------------------------------------------------------
# Lanes and scrambling
# ----------------------------------------------------------------------

def test_lane_words_round_trip():
    generator = random.Random(7)
    for _ in range(20):
        flit = random_flit(generator)
        assert ref.flit_from_lane_words(ref.lane_words(flit)) == flit
    words = ref.lane_words(1 << 32 | 1 << 256)
    assert words[1] == (1, 0)
    assert words[0] == (0, 1)


def test_scrambler_follows_its_equation():
    generator = random.Random(8)
    data = [generator.getrandbits(1) for _ in range(400)]
    history = [1] * 58
    expected = []
    for bit in data:
        scrambled = bit ^ history[-39] ^ history[-58]
        history.append(scrambled)
        expected.append(scrambled)
    scrambler = ref.Scrambler()
    words = [sum(bit << index for index, bit in enumerate(data[32 * word:32 * word + 32])) for word in range(12)]
    out = [scrambler.scramble(word) for word in words]
    got = [(out[index // 32] >> (index % 32)) & 1 for index in range(384)]
    assert got == expected[:384]


def test_scramble_then_descramble_through_the_lanes():
    generator = random.Random(9)
    flits = [random_flit(generator) for _ in range(40)]
    transmitters = [ref.LaneTransmitter() for _ in range(ref.LANES)]
    receivers = [ref.LaneReceiver(state=generator.getrandbits(58)) for _ in range(ref.LANES)]
    received = [[] for _ in range(ref.LANES)]
    headers = []
    for flit in flits:
        for lane, words in enumerate(ref.lane_words(flit)):
            cycles = transmitters[lane].cycles_for(words)
            if lane == 0:
                headers += [header for header, _ in cycles]
            received[lane] += receivers[lane].words_from(cycles)
    # The descrambler is right once it has seen 58 bits, so the first flit is skipped.
    for index, flit in enumerate(flits[1:], start=1):
        words = [(received[lane][2 * index], received[lane][2 * index + 1]) for lane in range(ref.LANES)]
        assert ref.flit_from_lane_words(words) == flit
    assert headers[32] == ref.HEADER_EMPTY
    assert headers[65] == ref.HEADER_EMPTY
    blocks = [header for header in headers if header != ref.HEADER_EMPTY]
    assert blocks == [ref.HEADER_FIRST, ref.HEADER_SECOND] * len(flits)


def test_link_down_cycles_do_not_move_the_scrambler():
    lane = ref.LaneTransmitter()
    state = lane.scrambler.state
    cycles = lane.cycles_for([0x1234, 0x5678], link_down=True)
    assert [header for header, _ in cycles] == [ref.HEADER_LINK_DOWN] * 2
    assert all(data == 0 for _, data in cycles)
    assert lane.scrambler.state == state


# ----------------------------------------------------------------------
# Link replay
# ----------------------------------------------------------------------

def offer_traffic(end, generator, packets):
    sent = {"command": [], "response": [], "command_data": [], "response_data": []}
    for index in range(packets):
        data = None
        if generator.randrange(3):
            item = random_command(generator)
            item = ref.Command(item.opcode, item.tag, item.data_flits, index, item.flags)
            data = [random_flit(generator) for _ in range(item.data_flits)]
            end.send_command(item, data)
            sent["command"].append(item)
            sent["command_data"] += data
        else:
            item = random_response(generator)
            item = ref.Response(item.code, item.tag, item.data_flits, index)
            data = [random_flit(generator) for _ in range(item.data_flits)]
            end.send_response(item, data)
            sent["response"].append(item)
            sent["response_data"] += data
    return sent


def received_by_kind(end):
    got = {"command": [], "response": [], "command_data": [], "response_data": []}
    for delivery in end.delivered:
        if delivery.data is not None:
            got["response_data" if delivery.owner else "command_data"].append(delivery.data)
        elif isinstance(delivery.item, ref.Command):
            got["command"].append(delivery.item)
        else:
            got["response"].append(delivery.item)
    return got


def bring_up(link):
    for _ in range(200):
        link.step()
        if all(end.state == ref.LINK_UP for end in link.ends):
            return
    raise AssertionError("link did not come up")


def check_exactly_once(sent, receiver):
    assert received_by_kind(receiver) == sent
    data_sequences = [delivery.seq for delivery in receiver.delivered if delivery.data is not None]
    assert len(set(data_sequences)) == len(data_sequences) or len(data_sequences) > 256


def run_traffic(fault=None, packets=60, seed=10, latency=3, **end_options):
    generator = random.Random(seed)
    first = ref.LinkEnd("a", **end_options)
    second = ref.LinkEnd("b", **end_options)
    link = ref.Link(first, second, latency=latency, fault=fault)
    bring_up(link)
    sent_forward = offer_traffic(first, generator, packets)
    sent_back = offer_traffic(second, generator, packets // 2)
    link.run_until_quiet()
    check_exactly_once(sent_forward, second)
    check_exactly_once(sent_back, first)
    return link


def test_clean_link_delivers_everything_in_order():
    link = run_traffic()
    assert all(end.crc_errors == 0 for end in link.ends)
    assert all(end.replay_starts_sent == 0 for end in link.ends)


def corrupt_once(direction, label, after=40, bit=17):
    state = {"done": False}

    def fault(index, count, sent_label, flit):
        if not state["done"] and index == direction and sent_label == label and count >= after:
            state["done"] = True
            return flit ^ (1 << bit)
        return flit
    return fault, state


@pytest.mark.parametrize("label", ["control", "data", "idle"])
def test_replay_after_a_corrupted_flit_delivers_once_in_order(label):
    fault, state = corrupt_once(0, label)
    link = run_traffic(fault)
    assert state["done"]
    assert link.ends[1].crc_errors == 1
    assert link.ends[0].replay_starts_sent >= 1


def test_corrupted_replay_request_is_sent_again():
    first_error, _ = corrupt_once(0, "control", after=45)

    # One flit in each of the first two rows, so that both rows are broken
    def fault(index, count, label, flit):
        if index == 1 and label == "replay_request" and fault.hits < 2 and row_of(flit) == 4:
            fault.hits += 1
            return flit ^ (1 << 300)
        return first_error(index, count, label, flit)
    fault.hits = 0
    link = run_traffic(fault)
    assert fault.hits == 2
    assert link.ends[1].replay_requests_sent >= 3


def test_corrupted_replay_start_is_asked_for_again():
    first_error, _ = corrupt_once(0, "control", after=45)

    def fault(index, count, label, flit):
        if index == 0 and label == "replay_start" and not fault.hits:
            fault.hits += 1
            return flit ^ (1 << 470)
        return first_error(index, count, label, flit)
    fault.hits = 0
    link = run_traffic(fault)
    assert fault.hits == 1
    assert link.ends[0].replay_starts_sent >= 2


def test_repeated_requests_give_duplicates_that_are_dropped():
    # A timeout shorter than the round trip makes the receiver ask twice, so
    # the transmitter replays twice and the second copy is all duplicates.
    fault, state = corrupt_once(0, "control", after=45)
    link = run_traffic(fault, latency=8, replay_timeout=6)
    assert state["done"]
    assert link.ends[0].replay_starts_sent >= 2


def test_random_errors_both_ways():
    generator = random.Random(11)

    def fault(index, count, label, flit):
        if count > 30 and generator.random() < 0.03:
            return flit ^ (1 << generator.randrange(512))
        return flit
    link = run_traffic(fault, packets=120, seed=12, replay_limit=64)
    assert sum(end.crc_errors for end in link.ends) > 3


def test_lost_init_flits_do_not_hang_training():
    # Every init flit of one end is corrupted, so the other end must move on
    # when it sees that end's first good idle flit.
    for target in (0, 1):
        def fault(index, count, label, flit, target=target):
            if index == target and label == "init":
                return flit ^ (1 << 9)
            return flit
        link = ref.Link(ref.LinkEnd("a"), ref.LinkEnd("b"), fault=fault)
        bring_up(link)


def test_init_flit_while_up_takes_the_link_down():
    first = ref.LinkEnd("a")
    second = ref.LinkEnd("b")
    link = ref.Link(first, second)
    bring_up(link)
    link.run(10)
    second.receive(ref.make_init_flit(3))
    assert second.state == ref.LINK_DOWN


def test_send_init_goes_on_for_128_init_flits_after_the_first_good_init():
    end = ref.LinkEnd("a")
    assert [end.transmit()[1] for _ in range(5)] == ["init"] * 5
    end.receive(ref.make_init_flit(7) ^ 1 << 40)
    assert [end.transmit()[1] for _ in range(300)] == ["init"] * 300

    end.receive(ref.make_init_flit(8))
    assert end.state == ref.LINK_SEND_INIT
    assert [end.transmit()[1] for _ in range(129)] == ["init"] * 128 + ["idle"]
    assert end.state == ref.LINK_SEND_IDLE


def test_send_init_moves_on_at_a_good_idle():
    end = ref.LinkEnd("a")
    end.transmit()
    end.receive(ref.lone_flit(ref.KIND_IDLE))
    assert end.state == ref.LINK_SEND_IDLE
    assert end.transmit()[1] == "idle"


# ----------------------------------------------------------------------
# Rows of replay requests and replay starts
# ----------------------------------------------------------------------

# Interface, Acknowledgement and replay: nine flits, row field at link field [7:4]
ROW_FLITS = 9
WHOLE_ROW = list(range(ROW_FLITS - 1, -1, -1))


def row_of(flit):
    return ref.field_get(flit, 452, 4)


def row_flits(kind, seq, rows=WHOLE_ROW, due=0, ack=0):
    flits = []
    for row in rows:
        flit = ref.with_link_field(0, ref.LinkField(kind=kind, run=row, ack=ack, seq=seq, due=due))
        flits.append(ref.with_crc(flit, ref.crc_lone(flit)))
    return flits


def up_pair():
    """Two ends brought up over a link, then driven flit by flit."""
    first = ref.LinkEnd("a")
    second = ref.LinkEnd("b")
    bring_up(ref.Link(first, second))
    return first, second


def pass_flits(source, sink, count):
    labels = []
    for _ in range(count):
        flit, label = source.transmit()
        sink.receive(flit)
        labels.append(label)
    return labels


def enter_discard(end):
    end.receive(ref.lone_flit(ref.KIND_IDLE) ^ 1 << 5)
    assert end.discard


def command_deliveries(number, command, data):
    deliveries = [ref.Delivery(number, item=command)]
    for offset, flit in enumerate(data, start=1):
        deliveries.append(ref.Delivery(ref.sequence_after(number, offset), data=flit, owner=0))
    return deliveries


@pytest.mark.parametrize("first_image", ["replay_start", "init"])
def test_data_holding_link_flit_images_is_delivered_once(first_image):
    # The control flit that owns the run fails on the line, so the receiver
    # meets both data flits in discard, where run lengths are lost.
    generator = random.Random(21)
    host = ref.LinkEnd("host")
    block = ref.LinkEnd("block")
    command = ref.Command(opcode=2, tag=7, data_flits=2, address=0x1000)

    def fault(index, count, label, flit):
        if index == 0 and label == "control" and not fault.hits and command in ref.decode_control(flit)[0]:
            fault.hits += 1
            return flit ^ 1 << 17
        return flit
    fault.hits = 0
    link = ref.Link(host, block, fault=fault)
    bring_up(link)
    sent = offer_traffic(host, generator, 20)
    link.run_until_quiet()
    check_exactly_once(sent, block)

    number = host.next_seq
    if first_image == "init":
        image = ref.make_init_flit(5)
    else:
        image = row_flits(ref.KIND_REPLAY_START, number, rows=[0])[0]
    fake = ref.make_control_flit([ref.Command(opcode=15, tag=9, address=0xFA4EFA4EFA4EFA4E)])
    data = [image, fake]
    delivered = len(block.delivered)
    host.send_command(command, data)
    link.run_until_quiet()

    assert fault.hits == 1
    assert block.delivered[delivered:] == command_deliveries(number, command, data)
    assert block.crc_errors == 1


def test_stale_replay_request_is_ignored():
    generator = random.Random(22)
    sender = ref.LinkEnd("a")
    receiver = ref.LinkEnd("b")
    link = ref.Link(sender, receiver)
    bring_up(link)
    offer_traffic(sender, generator, 80)
    link.run_until_quiet()
    number = sender.next_seq
    assert number >= 64

    command = ref.Command(tag=3, data_flits=1, address=0x2000)
    delivered = len(receiver.delivered)
    sender.send_command(command, [0xD1])
    assert pass_flits(sender, receiver, 2) == ["control", "data"]

    # A request 64 below the far end's acknowledgement
    for flit in row_flits(ref.KIND_REPLAY_REQUEST, number - 64, ack=number):
        sender.receive(flit)
    assert pass_flits(sender, receiver, 4) == ["idle"] * 4
    assert sender.replay_starts_sent == 0

    # A request for a stored number is still answered
    for flit in row_flits(ref.KIND_REPLAY_REQUEST, number, ack=number):
        sender.receive(flit)
    assert pass_flits(sender, receiver, ROW_FLITS + 3) == ["replay_start"] * ROW_FLITS + ["control", "data", "idle"]
    assert receiver.delivered[delivered:] == command_deliveries(number, command, [0xD1])


def test_repeated_request_freed_before_its_start_row_is_ignored():
    sender, receiver = up_pair()
    commands = [ref.Command(opcode=1, tag=tag, data_flits=2, address=tag) for tag in range(3)]
    data = [0x100 + index for index in range(6)]
    for tag, command in enumerate(commands):
        sender.send_command(command, data[2 * tag:2 * tag + 2])
    first = sender.next_seq

    # The control flit fails on the line
    flit, label = sender.transmit()
    assert label == "control"
    receiver.receive(flit ^ 1 << 17)
    assert receiver.discard
    assert pass_flits(sender, receiver, 6) == ["data"] * 6

    # The receiver's request row, then the start row and the first resent flits
    for _ in range(ROW_FLITS):
        sender.receive(receiver.transmit()[0])
    labels = []
    while "control" not in labels:
        labels += pass_flits(sender, receiver, 1)
    labels += pass_flits(sender, receiver, 1)
    assert labels == ["replay_start"] * ROW_FLITS + ["control", "data"]
    assert not receiver.discard

    # A repeat sent before the start row arrived, while its number is stored,
    # and then an acknowledgement that frees that number
    for flit in row_flits(ref.KIND_REPLAY_REQUEST, first, ack=first):
        sender.receive(flit)
    assert first in sender.stored
    sender.receive(receiver.transmit()[0])
    assert first not in sender.stored

    assert pass_flits(sender, receiver, 10) == ["data"] * 5 + ["idle"] * 5
    assert sender.replay_starts_sent == 1
    expected = []
    for command in commands:
        expected.append(ref.Delivery(first, item=command))
    expected += [ref.Delivery(ref.sequence_after(first, 1 + index), data=flit, owner=0)
                 for index, flit in enumerate(data)]
    assert receiver.delivered == expected


def test_replay_start_row_names_the_requested_flit():
    sender, receiver = up_pair()
    sender.send_command(ref.Command(tag=1, data_flits=2), [0x11, 0x22])
    first = sender.next_seq
    assert pass_flits(sender, receiver, 3) == ["control", "data", "data"]
    for flit in row_flits(ref.KIND_REPLAY_REQUEST, first + 1, ack=first):
        sender.receive(flit)

    row = []
    for _ in range(ROW_FLITS):
        assert sender.replay_starts_sent == 0
        row.append(sender.transmit())
    assert [label for _, label in row] == ["replay_start"] * ROW_FLITS
    assert [row_of(flit) for flit, _ in row] == WHOLE_ROW
    fields = [ref.link_field_of(flit) for flit, _ in row]
    assert {(link.kind, link.seq, link.due) for link in fields} == {(ref.KIND_REPLAY_START, first + 1, 2)}
    assert all(ref.crc_lone(flit) == link.crc for (flit, _), link in zip(row, fields))
    assert sender.replay_starts_sent == 1
    assert [sender.transmit()[1] for _ in range(3)] == ["data", "data", "idle"]


def broken_rows(kind, seq):
    whole = row_flits(kind, seq)
    other = ref.KIND_REPLAY_START if kind == ref.KIND_REPLAY_REQUEST else ref.KIND_REPLAY_REQUEST
    return {
        "row 1 skipped": row_flits(kind, seq, rows=[8, 7, 6, 5, 4, 3, 2, 0]),
        "row 5 repeated": row_flits(kind, seq, rows=[8, 7, 6, 5, 5, 4, 3, 2, 1, 0]),
        "no row 8": whole[1:],
        "seq changed": whole[:4] + row_flits(kind, seq + 1, rows=[4]) + whole[5:],
        "due changed": whole[:4] + row_flits(kind, seq, rows=[4], due=1) + whole[5:],
        "kind changed": whole[:4] + row_flits(other, seq, rows=[4]) + whole[5:],
        "failed flit": whole[:4] + [whole[4] ^ 1 << 100] + whole[5:],
        "idle between": whole[:4] + [ref.lone_flit(ref.KIND_IDLE)] + whole[4:],
    }


ROW_CASES = ["row 1 skipped", "row 5 repeated", "no row 8", "seq changed", "due changed",
             "kind changed", "failed flit", "idle between"]


@pytest.mark.parametrize("case", ROW_CASES)
def test_broken_request_row_is_not_acted_on(case):
    sender, receiver = up_pair()
    sender.send_command(ref.Command(tag=1, data_flits=2), [0x11, 0x22])
    first = sender.next_seq
    pass_flits(sender, receiver, 3)
    for flit in broken_rows(ref.KIND_REPLAY_REQUEST, first)[case]:
        sender.receive(flit)
    assert "replay_start" not in [sender.transmit()[1] for _ in range(ROW_FLITS + 3)]

    # The next whole row is taken, and a new row 8 restarts a row
    for flit in row_flits(ref.KIND_REPLAY_REQUEST, first, rows=[8, 7, 6]) + row_flits(ref.KIND_REPLAY_REQUEST, first):
        sender.receive(flit)
    assert sender.transmit()[1] == "replay_start"


@pytest.mark.parametrize("case", ROW_CASES)
def test_broken_start_row_does_not_end_discard(case):
    end, _ = up_pair()
    enter_discard(end)
    for flit in broken_rows(ref.KIND_REPLAY_START, end.expected)[case]:
        end.receive(flit)
    assert end.discard
    for flit in row_flits(ref.KIND_REPLAY_START, end.expected):
        end.receive(flit)
    assert not end.discard


def test_row_ack_is_taken_at_its_last_flit():
    sender, receiver = up_pair()
    sender.send_command(ref.Command(tag=1, data_flits=2), [0x11, 0x22])
    first = sender.next_seq
    assert pass_flits(sender, receiver, 4) == ["control", "data", "data", "idle"]
    row = row_flits(ref.KIND_REPLAY_REQUEST, sender.next_seq, ack=receiver.expected)
    for flit in row[:-1]:
        sender.receive(flit)
    assert len(sender.stored) == 3 and first in sender.stored
    sender.receive(row[-1])
    assert not sender.stored


def test_no_replay_request_once_a_replay_start_has_ended_discard():
    # The request falls due while a run of 8 goes out, and the start row
    # arrives before the run ends.
    end, far = up_pair()
    for tag in range(4):
        end.send_command(ref.Command(tag=tag, data_flits=2), [tag, 0x100 + tag])
    assert pass_flits(end, far, 3) == ["control", "data", "data"]
    enter_discard(end)
    for flit in row_flits(ref.KIND_REPLAY_START, end.expected):
        end.receive(flit)
    assert not end.discard
    assert pass_flits(end, far, 10) == ["data"] * 6 + ["idle"] * 4
    assert end.replay_requests_sent == 0


def test_request_row_is_cut_short_when_discard_ends():
    end, far = up_pair()
    enter_discard(end)
    flits = [end.transmit() for _ in range(3)]
    assert [label for _, label in flits] == ["replay_request"] * 3
    assert [row_of(flit) for flit, _ in flits] == [8, 7, 6]
    for flit, _ in flits:
        far.receive(flit)

    for flit in row_flits(ref.KIND_REPLAY_START, end.expected):
        end.receive(flit)
    assert pass_flits(end, far, 3) == ["idle"] * 3
    assert end.replay_requests_sent == 0
    assert "replay_start" not in [far.transmit()[1] for _ in range(ROW_FLITS + 3)]


@pytest.mark.parametrize("kind", [0, 6, 9, 15])
def test_reserved_kind_with_a_good_crc_is_a_host_protocol_error(kind):
    end, _ = up_pair()
    end.receive(ref.lone_flit(kind))
    assert end.discard
    assert end.crc_errors == 0
    assert end.host_errors == 1


@pytest.mark.parametrize("bit", [2, 3])
def test_reserved_kind_with_a_failed_crc_is_a_crc_error(bit):
    # An idle flit (kind 2) with kind bit 2 or 3 flipped reads 6 or 10.
    end, _ = up_pair()
    end.receive(ref.lone_flit(ref.KIND_IDLE) ^ 1 << (448 + bit))
    assert end.discard
    assert end.crc_errors == 1
    assert end.host_errors == 0


# ----------------------------------------------------------------------
# Credits
# ----------------------------------------------------------------------

def test_credits_never_go_negative_and_all_come_back():
    limits = dict(command=2, response=1, command_data=2, response_data=2)
    observed = []

    class WatchedCounter(ref.CreditCounter):
        def take(self, kind, count=1):
            super().take(kind, count)
            observed.append(min(self.available.values()))

    generator = random.Random(13)
    first = ref.LinkEnd("a", credits=ref.CreditCounter(**limits))
    second = ref.LinkEnd("b")
    link = ref.Link(first, second, latency=4)
    bring_up(link)
    first.credits = WatchedCounter(**limits)
    sent = offer_traffic(first, generator, 50)
    link.run_until_quiet()
    check_exactly_once(sent, second)
    assert observed and min(observed) >= 0
    assert first.credits.available == first.credits.limit


def test_credit_counter_refuses_overdraw_and_overfill():
    counter = ref.CreditCounter(command=1, response=1, command_data=2, response_data=2)
    counter.take("command_data", 2)
    with pytest.raises(ref.CreditError):
        counter.take("command_data")
    counter.give("command_data", 2)
    with pytest.raises(ref.CreditError):
        counter.give("command")


def test_response_passes_a_command_without_credit():
    first = ref.LinkEnd("a", credits=ref.CreditCounter(command=0, response=4, command_data=4, response_data=4))
    second = ref.LinkEnd("b")
    link = ref.Link(first, second)
    bring_up(link)
    first.send_command(ref.Command(tag=1, data_flits=1), [123])
    first.send_response(ref.Response(tag=2, data_flits=1), [456])
    link.run(60)
    got = received_by_kind(second)
    assert got["response"] == [ref.Response(tag=2, data_flits=1)]
    assert got["response_data"] == [456]
    assert got["command"] == []


# ----------------------------------------------------------------------
# Tags
# ----------------------------------------------------------------------

# The table of the interface document, section Commands from the AFU and the tag tracker
TAG_TABLE = {
    "free": ("issued", "error", "error", "error"),
    "issued": ("refused", "free", "pending", "early"),
    "pending": ("refused", "error", "error", "reissue"),
    "early": ("refused", "error", "reissue", "error"),
    "reissue": ("issued", "error", "error", "error"),
}


def tracker_in(state, tag=5):
    tracker = ref.TagTracker()
    tracker.state[tag] = state
    return tracker


@pytest.mark.parametrize("state", ref.TAG_STATES)
def test_tag_table(state):
    command_outcome, done_outcome, pending_outcome, xlate_outcome = TAG_TABLE[state]

    tracker = tracker_in(state)
    sent = tracker.afu_command(ref.Command(tag=5))
    if command_outcome == "refused":
        assert not sent and tracker.state[5] == state and tracker.afu_errors == 1
    else:
        assert sent and tracker.state[5] == command_outcome

    for code, outcome in ((ref.CODE_DONE, done_outcome), (ref.CODE_FAILED, done_outcome),
                          (ref.CODE_XLATE_PENDING, pending_outcome), (ref.CODE_XLATE_DONE, xlate_outcome)):
        tracker = tracker_in(state)
        queued = tracker.host_response(ref.Response(code=code, tag=5))
        assert queued == (code in (ref.CODE_DONE, ref.CODE_FAILED))
        if outcome == "error":
            assert tracker.state[5] == state and tracker.host_errors == 1
        else:
            assert tracker.state[5] == outcome and tracker.host_errors == 0
        assert tracker.command_credits_returned == (1 if code == ref.CODE_XLATE_DONE else 0)


@pytest.mark.parametrize("order", [(ref.CODE_XLATE_PENDING, ref.CODE_XLATE_DONE),
                                   (ref.CODE_XLATE_DONE, ref.CODE_XLATE_PENDING)])
def test_translation_pending_in_both_orders(order):
    tracker = ref.TagTracker()
    assert tracker.afu_command(ref.Command(tag=9))
    for code in order:
        assert tracker.pick_reissue(True) is None
        tracker.host_response(ref.Response(code=code, tag=9))
    assert tracker.state[9] == ref.TAG_REISSUE
    assert tracker.pick_reissue(False) is None
    assert tracker.pick_reissue(True) == ref.Response(code=ref.CODE_REISSUE, tag=9)
    assert tracker.afu_command(ref.Command(tag=9))
    assert tracker.host_response(ref.Response(code=ref.CODE_DONE, tag=9))
    assert tracker.state[9] == ref.TAG_FREE
    assert tracker.host_errors == 0 and tracker.afu_errors == 0


def test_reserved_length_is_refused_on_a_free_tag():
    tracker = ref.TagTracker()
    assert not tracker.afu_command(ref.Command(tag=1, data_flits=3))
    assert tracker.state[1] == ref.TAG_FREE and tracker.afu_errors == 1


def test_link_down_frees_every_tag():
    tracker = ref.TagTracker()
    for tag in range(ref.TAGS):
        tracker.afu_command(ref.Command(tag=tag))
    tracker.host_response(ref.Response(code=ref.CODE_XLATE_DONE, tag=3))
    tracker.host_response(ref.Response(code=ref.CODE_XLATE_PENDING, tag=3))
    tracker.link_down()
    assert set(tracker.state) == {ref.TAG_FREE}
    assert tracker.pick_reissue(True) is None


# ----------------------------------------------------------------------
# Committed pointer crossing
# ----------------------------------------------------------------------

def test_gray_follower_changes_one_bit_per_cycle():
    follower = ref.GrayFollower(8)
    committed = 0
    previous = ref.gray(0)
    generator = random.Random(14)
    for _ in range(2000):
        if generator.random() < 0.1:
            committed = (committed + generator.choice([1, 4, 16])) & 0xFF
        code = follower.step(committed)
        assert bin(code ^ previous).count("1") <= 1
        previous = code
    for _ in range(256):
        previous = follower.step(committed)
    assert ref.gray_decode(previous) == committed


def test_a_jump_of_sixteen_changes_two_gray_bits():
    # The case that the follower exists for: 0 to 16 in one step is not one bit.
    assert bin(ref.gray(0) ^ ref.gray(16)).count("1") == 2
