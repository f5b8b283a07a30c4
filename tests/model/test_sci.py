"""SCI format 1-A widths and the record layout."""

from model import sci


def test_reset_widths_give_a_44():
    assert sci.SCI_RESET == sci.sci_register()
    assert sci.field_widths(sci.SCI_RESET) == (3, 9, 9, 4, 2, 2, 2, 1, 5, 2, 1, 4)
    assert sci.payload_length(sci.SCI_RESET) == 44


def test_register_limits():
    assert sci.payload_length(0) == 20
    widths = sci.field_widths(0xFFFF)
    assert widths == (3, 9, 9, 4, 2, 2, 2, 1, 5, 2, 1, 4)
    assert sci.field_widths(sci.sci_register(reserved=1))[11] == 2
    assert sci.field_widths(sci.sci_register(time=5))[2] == 5


def test_fields_are_taken_msb_first():
    widths = (3, 2, 5)
    payload = [1, 0, 0, 1, 1, 0, 0, 0, 0, 1]
    assert sci.fields_from_payload(payload, widths) == [4, 3, 1]
    assert sci.payload_from_fields([4, 3, 1], widths) == payload


def test_record_layout():
    widths = sci.field_widths(sci.SCI_RESET)
    values = [5, 300, 257, 9, 2, 1, 3, 1, 17, 2, 1, 11]
    payload = sci.payload_from_fields(values, widths)
    word = sci.record(payload, widths, carrier=2, subchannel=9, slot=19, crc_ok=True, incomplete=False,
                      three_sym=True, list_rank=3, pm=1023, sequence=255)
    fields = sci.unpack_record(word)
    assert [fields[name] for name in sci.FIELD_NAMES] == values
    assert (fields["carrier"], fields["subchannel"], fields["slot"]) == (2, 9, 19)
    assert (fields["crc_ok"], fields["incomplete"], fields["three_sym"]) == (1, 0, 1)
    assert (fields["list_rank"], fields["pm"], fields["a_len"], fields["sequence"]) == (3, 1023, 44, 255)
    assert fields["upper"] == 0
    assert word & 0x7 == 5 and (word >> 3) & 0x1FF == 300 and (word >> 40) & 0xF == 11


def test_short_fields_are_right_aligned():
    widths = sci.field_widths(sci.sci_register(frequency=3, reserved=2))
    payload = [1] * sum(widths)
    fields = sci.unpack_record(sci.record(payload, widths, 0, 0, 0, True, False, True, 0, 0, 0))
    assert fields["frequency"] == 0b111 and fields["reserved"] == 0b11


def test_end_of_slot_is_bit_84():
    widths = sci.field_widths(sci.SCI_RESET)
    payload = [1] * sum(widths)
    plain = sci.record(payload, widths, 3, 9, 31, True, True, True, 3, 1023, 255)
    flagged = sci.record(payload, widths, 3, 9, 31, True, True, True, 3, 1023, 255, end_of_slot=True)
    assert flagged == plain | (1 << 84)
    assert sci.unpack_record(plain)["end_of_slot"] == 0
    fields = sci.unpack_record(flagged)
    assert fields["end_of_slot"] == 1 and fields["upper"] == 0 and fields["sequence"] == 255
