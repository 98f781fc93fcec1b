# Checks of the reference model against the interface specification

import pytest

from l1d_ref import (
    CFG_ENABLE, CFG_HASH_MASK, CFG_TABLE_BASE, CFG_TLB_FLUSH, EN_TRANSLATE, EN_WALK, MAX_CHAIN,
    OP_CONFIG, OP_LOAD, OP_STORE, RADDR_MASK, STATUS_ILLEGAL, STATUS_OK,
    STATUS_PROTECT, STATUS_XLATE, L1dModel, L2Write, OutsideModel, anchor_word,
    entry_word, rotate, walker_hash,
)

TABLE_BASE = 0x40000
HASH_MASK = 0xF


def counting_quadword(first=0):
    return sum(((first + lane) & 0xFF) << (8 * lane) for lane in range(16))


def lane(data, index):
    return (data >> (8 * index)) & 0xFF


def entry_address(page):
    return TABLE_BASE + 16 * (HASH_MASK + 1 + page)


def anchor_address(vpn):
    return TABLE_BASE + 16 * (walker_hash(vpn) & HASH_MASK)


def translated_model(memory):
    model = L1dModel(memory)
    model.request(OP_CONFIG, CFG_TABLE_BASE, TABLE_BASE)
    model.request(OP_CONFIG, CFG_HASH_MASK, HASH_MASK)
    model.request(OP_CONFIG, CFG_ENABLE, EN_TRANSLATE | EN_WALK)
    return model


def chain_memory(vpn, pages, match_at):
    """Chain of the given real pages from vpn's anchor; the entry at match_at holds vpn."""
    memory = {anchor_address(vpn): (anchor_word(pages[0]), 0)}
    for position, page in enumerate(pages):
        owner = vpn if position == match_at else vpn + 1 + position
        following = pages[position + 1] if position + 1 < len(pages) else None
        memory[entry_address(page)] = (entry_word(owner, next_index=following), 0)
    return memory


# byte rotation
def test_load_rotates_by_address_offset():
    model = L1dModel({0x1230: (counting_quadword(0x40), 0)})
    response = model.request(OP_LOAD, 0x1235, id=7)
    assert response.id == 7
    assert response.status == STATUS_OK
    for index in range(16):
        assert lane(response.data, index) == 0x40 + (5 + index) % 16
    assert model.request(OP_LOAD, 0x1230).data == counting_quadword(0x40)


def test_rotate_wraps_the_top_byte():
    assert rotate(counting_quadword(), 15) == (counting_quadword() >> 120) | ((counting_quadword() << 8) & ((1 << 128) - 1))


# stores
def test_store_replaces_enabled_lanes_and_writes_through():
    model = L1dModel({0x1230: (counting_quadword(), 0)})
    wdata = int.from_bytes(bytes([0xAA] * 16), "little")
    assert model.request(OP_STORE, 0x1234, wdata, be=0x00F0).status == STATUS_OK

    loaded = model.request(OP_LOAD, 0x1230).data
    assert [lane(loaded, index) for index in range(16)] == [
        0xAA if 4 <= index < 8 else index for index in range(16)
    ]
    assert model.l2_writes == [L2Write(0x1230, 0xAAAAAAAA << 32, 0x00F0, 0)]


def test_load_sees_the_youngest_older_store():
    model = L1dModel()
    model.request(OP_STORE, 0x2000, 0x11, be=0x0001)
    model.request(OP_STORE, 0x2000, 0x22, be=0x0001)
    assert lane(model.request(OP_LOAD, 0x2000).data, 0) == 0x22
    assert [write.data for write in model.l2_writes] == [0x11, 0x22]


# pointer tags
def test_pointer_store_sets_and_ordinary_store_clears_the_tag():
    model = L1dModel()
    model.request(OP_STORE, 0x3010, 0x1234, be=0xFFFF, ptr=1)
    assert model.request(OP_LOAD, 0x3018, ptr=1).tag == 1
    assert model.request(OP_LOAD, 0x3018, ptr=0).tag == 0

    assert model.request(OP_STORE, 0x3010, 0xFFFF, be=0x0000, ptr=0).status == STATUS_OK
    pointer_load = model.request(OP_LOAD, 0x3010, ptr=1)
    assert pointer_load.tag == 0
    assert pointer_load.data == 0x1234
    assert model.l2_writes[-1] == L2Write(0x3010, 0, 0, 0)


def test_store_response_carries_no_data():
    model = L1dModel()
    response = model.request(OP_STORE, 0x10, 0xFF, be=0x0001, ptr=1, id=3)
    assert (response.id, response.status, response.data, response.tag) == (3, STATUS_OK, 0, 0)


# translation off
def test_translation_off_uses_the_low_fifty_bits():
    model = L1dModel({0x1230: (0x99, 1)})
    virtual = (0x5 << 56) | 0x1230
    response = model.request(OP_LOAD, virtual, ptr=1)
    assert (response.data, response.tag) == (0x99, 1)
    with pytest.raises(OutsideModel):
        model.request(OP_LOAD, 0x1230)


# walker
def test_walker_hash_folds_three_fields():
    vpn = (0xABC << 40) | (0x12345 << 20) | 0x6789A
    assert walker_hash(vpn) == 0x75163


def test_walk_follows_the_chain_and_checks_write_permission():
    vpn = 0x12345
    memory = chain_memory(vpn, [7, 3], match_at=1)
    memory[entry_address(3)] = (entry_word(vpn, writable=False), 0)
    memory[(3 << 12) | 0x450] = (counting_quadword(), 1)
    model = translated_model(memory)

    walk = model.walk(vpn)
    assert (walk.ok, walk.rpn, walk.writable) == (True, 3, False)
    assert walk.reads == [anchor_address(vpn), entry_address(7), entry_address(3)]

    load = model.request(OP_LOAD, (vpn << 12) | 0x452, ptr=1)
    assert (load.status, load.tag, lane(load.data, 0)) == (STATUS_OK, 1, 2)
    assert model.request(OP_STORE, (vpn << 12) | 0x450, 1, be=1).status == STATUS_PROTECT
    assert model.l2_writes == []


def test_walk_faults():
    vpn = 0x777
    model = translated_model({anchor_address(vpn): (anchor_word(5, valid=False), 0)})
    assert model.request(OP_LOAD, vpn << 12).status == STATUS_XLATE

    model = translated_model(chain_memory(vpn, [5, 6], match_at=None))
    assert model.request(OP_STORE, vpn << 12, 1, be=1).status == STATUS_XLATE
    assert model.walk(vpn).reads[-1] == entry_address(6)
    assert model.l2_writes == []
    assert model.memory.get(0x777000) is None


def test_invalid_entry_with_a_next_link_continues_the_chain():
    vpn = 0x808
    memory = chain_memory(vpn, [1, 2], match_at=1)
    memory[entry_address(1)] = (entry_word(vpn, valid=False, next_index=2), 0)
    assert translated_model(memory).walk(vpn).rpn == 2


def test_miss_with_walk_off_faults_without_reads():
    model = translated_model(chain_memory(0x42, [1], match_at=0))
    model.request(OP_CONFIG, CFG_ENABLE, EN_TRANSLATE)
    assert model.request(OP_LOAD, 0x42 << 12).status == STATUS_XLATE


def test_chain_limit_is_sixty_four_entries():
    vpn = 0x9000
    pages = list(range(100, 100 + MAX_CHAIN + 1))

    model = translated_model(chain_memory(vpn, pages, match_at=MAX_CHAIN - 1))
    walk = model.walk(vpn)
    assert walk.ok and walk.rpn == pages[MAX_CHAIN - 1]
    assert len(walk.reads) == 1 + MAX_CHAIN

    model = translated_model(chain_memory(vpn, pages, match_at=MAX_CHAIN))
    walk = model.walk(vpn)
    assert not walk.ok
    assert len(walk.reads) == 1 + MAX_CHAIN
    assert model.request(OP_LOAD, vpn << 12).status == STATUS_XLATE


def test_cyclic_chain_faults():
    vpn = 0x31
    memory = {
        anchor_address(vpn): (anchor_word(9), 0),
        entry_address(9): (entry_word(vpn + 1, next_index=9), 0),
    }
    walk = translated_model(memory).walk(vpn)
    assert not walk.ok
    assert walk.reads == [anchor_address(vpn)] + [entry_address(9)] * MAX_CHAIN


def test_table_addresses_wrap_at_fifty_bits():
    model = L1dModel()
    model.request(OP_CONFIG, CFG_TABLE_BASE, RADDR_MASK & ~15)
    model.request(OP_CONFIG, CFG_HASH_MASK, 0)
    model.request(OP_CONFIG, CFG_ENABLE, EN_TRANSLATE | EN_WALK)
    assert model.walk(0).reads == [RADDR_MASK & ~15]
    model.memory[RADDR_MASK & ~15] = (anchor_word(0), 0)
    assert model.walk(0).reads[1] == 0


# configuration writes
def test_configuration_registers_keep_their_defined_bits():
    model = L1dModel()
    ones = (1 << 64) - 1
    for select in (CFG_TABLE_BASE, CFG_HASH_MASK, CFG_ENABLE):
        response = model.request(OP_CONFIG, select, ones | (ones << 64), id=2)
        assert (response.id, response.status, response.data, response.tag) == (2, STATUS_OK, 0, 0)
    assert model.table_base == RADDR_MASK & ~15
    assert model.hash_mask == 0xFFFFF
    assert model.enable == 7

    assert model.request(OP_CONFIG, 0x100 | CFG_HASH_MASK, 0x5).status == STATUS_OK
    assert model.hash_mask == 0x5


def test_illegal_requests_have_no_effect():
    model = L1dModel()
    for select in (0x04, 0x19, 0x20, 0xFF):
        assert model.request(OP_CONFIG, select, 7).status == STATUS_ILLEGAL
    assert model.request(3, 0x10, 7, be=0xFFFF).status == STATUS_ILLEGAL
    assert model.enable == 0
    assert model.l2_writes == []


def test_table_change_ends_the_old_translations():
    vpn = 0x55
    window = TABLE_BASE >> 12
    memory = chain_memory(vpn, [4], match_at=0)
    memory.update(chain_memory(window, [window], match_at=0))
    model = translated_model(memory)
    assert model.request(OP_LOAD, vpn << 12).status == STATUS_OK

    anchor = anchor_address(vpn)
    assert model.request(OP_STORE, (window << 12) | (anchor & 0xFFF), 0, be=0xFFFF).status == STATUS_OK
    with pytest.raises(OutsideModel):
        model.request(OP_LOAD, vpn << 12)
    with pytest.raises(OutsideModel):
        model.request(OP_CONFIG, CFG_ENABLE, EN_TRANSLATE)

    model.request(OP_CONFIG, CFG_ENABLE, 0)
    assert model.request(OP_STORE, anchor, 0, be=0xFFFF).status == STATUS_OK
    model.request(OP_CONFIG, CFG_ENABLE, EN_TRANSLATE | EN_WALK)
    assert model.request(OP_LOAD, vpn << 12).status == STATUS_XLATE


def test_fault_is_held_until_a_flush():
    vpn = 0x66
    window = TABLE_BASE >> 12
    memory = chain_memory(window, [window], match_at=0)
    model = translated_model(memory)
    assert model.request(OP_LOAD, vpn << 12).status == STATUS_XLATE

    anchor = anchor_address(vpn)
    model.request(OP_STORE, (window << 12) | (anchor & 0xFFF), anchor_word(5), be=0xFFFF)
    with pytest.raises(OutsideModel):
        model.request(OP_LOAD, vpn << 12)

    model.request(OP_CONFIG, CFG_ENABLE, 0)
    model.request(OP_STORE, anchor, anchor_word(5), be=0xFFFF)
    model.request(OP_STORE, entry_address(5), entry_word(vpn), be=0xFFFF)
    model.request(OP_CONFIG, CFG_TABLE_BASE, TABLE_BASE)
    model.request(OP_CONFIG, CFG_ENABLE, EN_TRANSLATE | EN_WALK)
    assert model.request(OP_LOAD, vpn << 12).status == STATUS_OK


# TLB_FLUSH
def window_store(model, window, address, word, be=0xFFFF):
    return model.request(OP_STORE, (window << 12) | (address & 0xFFF), word, be=be)


def test_tlb_flush_answers_and_keeps_the_registers():
    model = translated_model({})
    response = model.request(OP_CONFIG, CFG_TLB_FLUSH, (1 << 64) - 1, id=9)
    assert (response.id, response.status, response.data, response.tag) == (9, STATUS_OK, 0, 0)
    assert model.request(OP_CONFIG, 0x100 | CFG_TLB_FLUSH, 0).status == STATUS_OK
    assert (model.table_base, model.hash_mask, model.enable) == (TABLE_BASE, HASH_MASK, EN_TRANSLATE | EN_WALK)
    assert model.l2_writes == []


def test_tlb_flush_lets_a_faulted_page_be_mapped():
    vpn = 0x66
    window = TABLE_BASE >> 12
    model = translated_model(chain_memory(window, [window], match_at=0))
    assert model.request(OP_LOAD, vpn << 12).status == STATUS_XLATE

    window_store(model, window, entry_address(5), entry_word(vpn))
    window_store(model, window, anchor_address(vpn), anchor_word(5), be=0x00FF)
    with pytest.raises(OutsideModel):
        model.request(OP_LOAD, vpn << 12)

    model.request(OP_CONFIG, CFG_TLB_FLUSH, 0)
    assert model.request(OP_LOAD, vpn << 12).status == STATUS_OK
    assert model.request(OP_STORE, (vpn << 12) | 0x10, 1, be=1).status == STATUS_OK


def test_tlb_flush_after_the_write_bit_is_cleared():
    vpn = 0x55
    window = TABLE_BASE >> 12
    memory = chain_memory(vpn, [4], match_at=0)
    memory.update(chain_memory(window, [window], match_at=0))
    model = translated_model(memory)
    assert model.request(OP_STORE, vpn << 12, 1, be=1).status == STATUS_OK

    window_store(model, window, entry_address(4), entry_word(vpn, writable=False))
    with pytest.raises(OutsideModel):
        model.request(OP_STORE, vpn << 12, 2, be=1)

    model.request(OP_CONFIG, CFG_TLB_FLUSH, 0)
    assert model.request(OP_STORE, vpn << 12, 2, be=1).status == STATUS_PROTECT
    load = model.request(OP_LOAD, vpn << 12)
    assert (load.status, lane(load.data, 0)) == (STATUS_OK, 1)
    assert len(model.l2_writes) == 2


def test_a_page_moved_to_another_real_page_needs_a_full_flush():
    vpn = 0x55
    window = TABLE_BASE >> 12
    memory = chain_memory(vpn, [4], match_at=0)
    memory.update(chain_memory(window, [window], match_at=0))
    memory[(4 << 12) | 0x100] = (0x44, 0)
    memory[(6 << 12) | 0x100] = (0x66, 0)
    model = translated_model(memory)
    assert model.request(OP_LOAD, (vpn << 12) | 0x100).data == 0x44

    window_store(model, window, entry_address(4), entry_word(vpn, valid=False))
    window_store(model, window, entry_address(6), entry_word(vpn))
    window_store(model, window, anchor_address(vpn), anchor_word(6), be=0x00FF)
    model.request(OP_CONFIG, CFG_TLB_FLUSH, 0)
    with pytest.raises(OutsideModel):
        model.request(OP_LOAD, (vpn << 12) | 0x100)

    model.request(OP_CONFIG, CFG_TABLE_BASE, TABLE_BASE)
    assert model.request(OP_LOAD, (vpn << 12) | 0x100).data == 0x66


def test_a_page_that_lost_its_mapping_needs_a_full_flush_for_loads():
    vpn = 0x55
    window = TABLE_BASE >> 12
    memory = chain_memory(vpn, [4], match_at=0)
    memory.update(chain_memory(window, [window], match_at=0))
    model = translated_model(memory)
    assert model.request(OP_LOAD, vpn << 12).status == STATUS_OK

    window_store(model, window, entry_address(4), entry_word(vpn, valid=False))
    model.request(OP_CONFIG, CFG_TLB_FLUSH, 0)
    assert model.request(OP_STORE, vpn << 12, 1, be=1).status == STATUS_XLATE
    with pytest.raises(OutsideModel):
        model.request(OP_LOAD, vpn << 12)


def test_tlb_flush_empties_the_buffer_for_walking_off():
    vpn = 0x42
    model = translated_model(chain_memory(vpn, [1], match_at=0))
    assert model.request(OP_STORE, vpn << 12, 1, be=1).status == STATUS_OK
    with pytest.raises(OutsideModel):
        model.request(OP_CONFIG, CFG_ENABLE, EN_TRANSLATE)

    model.request(OP_CONFIG, CFG_TLB_FLUSH, 0)
    model.request(OP_CONFIG, CFG_ENABLE, EN_TRANSLATE)
    assert model.request(OP_STORE, vpn << 12, 2, be=1).status == STATUS_XLATE
    assert model.request(OP_LOAD, 0x43 << 12).status == STATUS_XLATE
    with pytest.raises(OutsideModel):
        model.request(OP_LOAD, vpn << 12)
