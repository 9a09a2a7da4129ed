import random

import pytest

from tsf.store import PatternStore, StoreError

COPIES = 10


def chunk_of(local_bin):
    return local_bin >> 4, 1 << (local_bin & 15)


def read_everywhere(store, row, local_bin):
    chunk, _ = chunk_of(local_bin)
    return {store.read(copy, row, chunk) for copy in range(COPIES)}


def fresh_store():
    store = PatternStore(COPIES)
    store.full_clear()
    return store


# RESET CLEAR
def test_no_event_before_the_reset_clear():
    store = PatternStore(COPIES)
    with pytest.raises(StoreError):
        store.begin_event()


def test_first_event_after_clear_uses_epoch_1():
    store = fresh_store()
    store.begin_event()
    assert store.epoch == 1


def test_full_clear_drops_everything():
    store = fresh_store()
    store.begin_event()
    store.write(100, 5)
    store.full_clear()
    store.begin_event()
    assert read_everywhere(store, 100, 5) == {0}
    for _ in range(3):
        store.begin_event()
    assert read_everywhere(store, 100, 5) == {0}


# READ-MODIFY-WRITE
def test_write_sets_one_bit_in_every_copy():
    store = fresh_store()
    store.begin_event()
    store.write(100, 5)
    store.write(100, 12)
    store.write(100, 16)
    assert read_everywhere(store, 100, 5) == {(1 << 5) | (1 << 12)}
    assert read_everywhere(store, 100, 16) == {1}
    assert read_everywhere(store, 101, 5) == {0}


def test_stale_tag_reads_as_zero():
    store = fresh_store()
    store.begin_event()
    store.write(100, 5)
    store.begin_event()
    assert read_everywhere(store, 100, 5) == {0}
    store.write(100, 9)
    assert read_everywhere(store, 100, 5) == {1 << 9}


# SCRUB
def test_scrub_keeps_a_word_rewritten_by_the_next_event():
    store = fresh_store()
    store.begin_event()
    store.write(100, 5)
    store.write(101, 5)
    store.begin_event()
    store.scrub(1, count=1)
    store.write(100, 9)
    store.write(101, 9)
    store.scrub(1)
    assert store.pending(1) == 0
    assert read_everywhere(store, 100, 9) == {1 << 9}
    assert read_everywhere(store, 101, 9) == {1 << 9}
    assert store.current_epoch_zeroed == 0


def test_scrubbed_word_stays_clear_when_the_epoch_returns():
    store = fresh_store()
    store.begin_event()
    store.write(50, 3)
    for epoch in (2, 3, 0, 1):
        store.begin_event()
        store.scrub((epoch - 1) & 3)
    assert store.epoch == 1
    assert read_everywhere(store, 50, 3) == {0}


def test_unfinished_scrub_blocks_the_epoch_return():
    store = fresh_store()
    store.begin_event()
    store.write(50, 3)
    for _ in range(3):
        store.begin_event()
    with pytest.raises(StoreError):
        store.begin_event()


def test_scrub_interleaved_with_consecutive_events():
    generator = random.Random(17)
    store = fresh_store()
    previous = None
    for event in range(40):
        store.begin_event()
        epoch = store.epoch
        writes = [(generator.randrange(96, 104), generator.randrange(128)) for _ in range(24)]
        current = {}
        for row, local_bin in writes:
            if previous is not None and generator.random() < 0.3:
                store.scrub(previous, count=generator.randrange(1, 4))
            store.write(row, local_bin)
            chunk, bit = chunk_of(local_bin)
            current[(row, chunk)] = current.get((row, chunk), 0) | bit
        if previous is not None:
            store.scrub(previous)
        for row in range(96, 104):
            for chunk in range(8):
                want = current.get((row, chunk), 0)
                assert {store.read(copy, row, chunk) for copy in range(COPIES)} == {want}, (event, row, chunk)
        assert store.current_epoch_zeroed == 0
        previous = epoch
