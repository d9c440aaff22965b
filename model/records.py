"""Log records and map page beats."""

KIND_DELTA = 0
KIND_PROGRAMMED = 1
KIND_FAILED = 2
KIND_STRIPE = 3

MAP_MAGIC = 0x504C504D
LOG_ENTRIES = 1024
MAP_BEATS = 1024


def data_record(die, stripe, offset, lpn, failed=False):
    kind = KIND_FAILED if failed else KIND_PROGRAMMED
    return ((kind << 62) | ((die & 0x3F) << 56) | ((stripe & 0xFF) << 48)
            | ((offset & 0xFFFF) << 32) | (lpn & 0xFFFFFFFF))


def stripe_record(parity_die, stripe, parity_offset, data_pages, parity_lost=False):
    return ((KIND_STRIPE << 62) | ((parity_die & 0x3F) << 56) | ((stripe & 0xFF) << 48)
            | ((parity_offset & 0xFFFF) << 32) | ((data_pages & 0x3F) << 26)
            | (int(parity_lost) << 25))


def record_kind(entry):
    return (entry >> 62) & 3


def decode(entry):
    kind = record_kind(entry)
    fields = {"kind": kind}
    if kind == KIND_DELTA:
        fields["value"] = entry
        return fields
    fields["die"] = (entry >> 56) & 0x3F
    fields["stripe"] = (entry >> 48) & 0xFF
    fields["offset"] = (entry >> 32) & 0xFFFF
    if kind == KIND_STRIPE:
        fields["data_pages"] = (entry >> 26) & 0x3F
        fields["parity_lost"] = (entry >> 25) & 1
    else:
        fields["lpn"] = entry & 0xFFFFFFFF
    return fields


def map_header(sequence, count, first_index, stripes_closed):
    return ((MAP_MAGIC << 96) | ((sequence & 0xFFFF) << 80) | ((count & 0xFFFF) << 64)
            | ((first_index & 0xFFFF) << 48) | ((stripes_closed & 0xFFFF) << 32))


def map_page(sequence, entries, first_index, stripes_closed):
    if len(entries) > LOG_ENTRIES:
        raise ValueError("a map page holds at most 1024 entries")
    beats = [map_header(sequence, len(entries), first_index, stripes_closed)]
    for pair in range(512):
        low = entries[2 * pair] if 2 * pair < len(entries) else 0
        high = entries[2 * pair + 1] if 2 * pair + 1 < len(entries) else 0
        beats.append((high << 64) | low)
    beats.extend([0] * (MAP_BEATS - len(beats)))
    return beats
