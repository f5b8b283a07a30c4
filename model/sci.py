"""SCI format 1-A field widths, payload fields and the 96-bit record."""

FIELD_NAMES = (
    "priority",
    "frequency",
    "time",
    "reservation",
    "dmrs_pattern",
    "second_stage_format",
    "beta_offset",
    "dmrs_ports",
    "mcs",
    "mcs_table",
    "psfch",
    "reserved",
)

# Record position of every payload field, right-aligned
FIELD_LSB = (0, 3, 12, 21, 25, 27, 29, 31, 32, 37, 39, 40)
FIELD_MAX_WIDTH = (3, 9, 9, 4, 2, 2, 2, 1, 5, 2, 1, 4)

CARRIER_LSB = 44
SUBCHANNEL_LSB = 46
SLOT_LSB = 50
CRC_OK_BIT = 55
INCOMPLETE_BIT = 56
THREE_SYM_BIT = 57
LIST_RANK_LSB = 58
PM_LSB = 60
A_LSB = 70
SEQUENCE_LSB = 76
END_OF_SLOT_BIT = 84

SCI_RESET = 0x9A99


def field_widths(sci_register):
    """Widths of the twelve fields from a CARRIER_SCI register value."""
    frequency = min(sci_register & 0xF, 9)
    time = 9 if (sci_register >> 4) & 1 else 5
    reservation = min((sci_register >> 5) & 0x7, 4)
    dmrs = min((sci_register >> 8) & 0x3, 2)
    mcs_table = min((sci_register >> 10) & 0x3, 2)
    psfch = (sci_register >> 12) & 1
    reserved = max(2, min((sci_register >> 13) & 0x7, 4))
    return (3, frequency, time, reservation, dmrs, 2, 2, 1, 5, mcs_table, psfch, reserved)


def payload_length(sci_register):
    return sum(field_widths(sci_register))


def sci_register(frequency=9, time=9, reservation=4, dmrs=2, mcs_table=2, psfch=1, reserved=4):
    """CARRIER_SCI value for the given widths."""
    return ((frequency & 0xF) | (int(time == 9) << 4) | ((reservation & 7) << 5) | ((dmrs & 3) << 8)
            | ((mcs_table & 3) << 10) | ((psfch & 1) << 12) | ((reserved & 7) << 13))


def fields_from_payload(payload, widths):
    values = []
    position = 0
    for width in widths:
        value = 0
        for bit in payload[position:position + width]:
            value = (value << 1) | (int(bit) & 1)
        values.append(value)
        position += width
    return values


def payload_from_fields(values, widths):
    bits = []
    for value, width in zip(values, widths):
        bits += [(value >> (width - 1 - j)) & 1 for j in range(width)]
    return bits


def record(payload, widths, carrier, subchannel, slot, crc_ok, incomplete, three_sym, list_rank, pm,
           sequence, end_of_slot=False):
    """The 96-bit record of one candidate; end_of_slot is bit 84, which release 1.0 leaves at zero."""
    word = 0
    for value, lsb in zip(fields_from_payload(payload, widths), FIELD_LSB):
        word |= value << lsb
    word |= (carrier & 0x3) << CARRIER_LSB
    word |= (subchannel & 0xF) << SUBCHANNEL_LSB
    word |= (slot & 0x1F) << SLOT_LSB
    word |= int(bool(crc_ok)) << CRC_OK_BIT
    word |= int(bool(incomplete)) << INCOMPLETE_BIT
    word |= int(bool(three_sym)) << THREE_SYM_BIT
    word |= (list_rank & 0x3) << LIST_RANK_LSB
    word |= (pm & 0x3FF) << PM_LSB
    word |= (sum(widths) & 0x3F) << A_LSB
    word |= (sequence & 0xFF) << SEQUENCE_LSB
    word |= int(bool(end_of_slot)) << END_OF_SLOT_BIT
    return word


def unpack_record(word):
    fields = {name: (word >> lsb) & ((1 << width) - 1)
              for name, lsb, width in zip(FIELD_NAMES, FIELD_LSB, FIELD_MAX_WIDTH)}
    fields.update(
        carrier=(word >> CARRIER_LSB) & 0x3,
        subchannel=(word >> SUBCHANNEL_LSB) & 0xF,
        slot=(word >> SLOT_LSB) & 0x1F,
        crc_ok=(word >> CRC_OK_BIT) & 1,
        incomplete=(word >> INCOMPLETE_BIT) & 1,
        three_sym=(word >> THREE_SYM_BIT) & 1,
        list_rank=(word >> LIST_RANK_LSB) & 0x3,
        pm=(word >> PM_LSB) & 0x3FF,
        a_len=(word >> A_LSB) & 0x3F,
        sequence=(word >> SEQUENCE_LSB) & 0xFF,
        end_of_slot=(word >> END_OF_SLOT_BIT) & 1,
        upper=word >> (END_OF_SLOT_BIT + 1),
    )
    return fields
