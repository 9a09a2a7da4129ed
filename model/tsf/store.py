import numpy as np

ROWS = 240
CHUNKS = 8
WORDS = 1024


class StoreError(RuntimeError):
    pass


class PatternStore:
    """Word-level store of one layer: copies of two EBRs of 1K x 18 with epoch tags."""

    def __init__(self, nrow_copies):
        self.copies = nrow_copies
        self.data = np.zeros((nrow_copies, 2, WORDS), dtype=np.int64)
        self.tag = np.zeros((nrow_copies, 2, WORDS), dtype=np.int64)
        self.epoch = 0
        self.logs = {epoch: [] for epoch in range(4)}
        self.current_epoch_zeroed = 0
        self.ready = False

    @staticmethod
    def address(row, chunk):
        return chunk & 1, row * 4 + (chunk >> 1)

    def full_clear(self):
        self.data[:] = 0
        self.tag[:] = 0
        self.epoch = 0
        self.logs = {epoch: [] for epoch in range(4)}
        self.ready = True

    def begin_event(self):
        if not self.ready:
            raise StoreError("event accepted before the reset clear ended")
        self.epoch = (self.epoch + 1) & 3
        if self.logs[self.epoch]:
            raise StoreError(f"scrub of epoch {self.epoch} not finished before the epoch returns")
        return self.epoch

    def _modify(self, ebr, address, bit, epoch):
        for copy in range(self.copies):
            tag = self.tag[copy, ebr, address]
            data = self.data[copy, ebr, address] if tag == epoch else 0
            self.data[copy, ebr, address] = data | bit
            self.tag[copy, ebr, address] = epoch

    def write(self, row, local_bin):
        chunk, bit = local_bin >> 4, local_bin & 15
        ebr, address = self.address(row, chunk)
        self._modify(ebr, address, 1 << bit, self.epoch)
        self.logs[self.epoch].append((ebr, address))

    def scrub(self, epoch, count=None, conditional=True):
        """Scrub up to count logged words of an earlier event; returns the words zeroed.

        conditional=False zeroes without the tag compare, which is the faulty scrub
        that erases a word the current event has already rewritten.
        """
        log = self.logs[epoch]
        steps = len(log) if count is None else min(count, len(log))
        zeroed = 0
        for _ in range(steps):
            ebr, address = log.pop(0)
            for copy in range(self.copies):
                tag = self.tag[copy, ebr, address]
                if conditional and tag != epoch:
                    continue
                if tag == self.epoch and self.data[copy, ebr, address]:
                    self.current_epoch_zeroed += 1
                self.data[copy, ebr, address] = 0
                zeroed += 1
        return zeroed

    def pending(self, epoch):
        return len(self.logs[epoch])

    def read(self, copy, row, chunk):
        if not 0 <= row < ROWS or not 0 <= chunk < CHUNKS:
            return 0
        ebr, address = self.address(row, chunk)
        if self.tag[copy, ebr, address] != self.epoch:
            return 0
        return int(self.data[copy, ebr, address])

    def row_pattern(self, row, copy=0):
        return sum(self.read(copy, row, chunk) << (16 * chunk) for chunk in range(CHUNKS))
