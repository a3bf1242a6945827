from collections import defaultdict

PAGE_BITS = 26
SETS = 128
WAYS = 4
COUNT_MAX = (1 << 18) - 1
EPOCHS = 16


# ADDRESS SPLIT

def page_of(addr):
    return (addr >> 6) & ((1 << PAGE_BITS) - 1)


def segment_of(addr):
    return (addr >> 2) & 0xF


def tag_of(page):
    return page >> 7


def set_of(page):
    tag = tag_of(page)
    return (page & 0x7F) ^ (tag & 0x7F) ^ ((tag >> 7) & 0x7F) ^ ((tag >> 14) & 0x1F)


def page_from(set_index, tag):
    low = set_index ^ (tag & 0x7F) ^ ((tag >> 7) & 0x7F) ^ ((tag >> 14) & 0x1F)
    return (tag << 7) | low


# RECORDS

def make_record(page, count, dirty, epoch):
    return (page << 38) | (count << 20) | (dirty << 4) | epoch


def split_record(record):
    return (record >> 38, (record >> 20) & COUNT_MAX, (record >> 4) & 0xFFFF, record & 0xF)


def marker(slice_index, epoch):
    return make_record(slice_index, 0, 0xFFFF, epoch)


def is_marker(record):
    page, count, dirty, _ = split_record(record)
    return count == 0 and dirty == 0xFFFF and page < 4


def is_pad(record):
    return record == 0


# SLICE

class Entry:
    __slots__ = ("valid", "tag", "epoch", "count", "dirty", "bad_parity")

    def __init__(self):
        self.clear()

    def clear(self):
        self.valid = False
        self.tag = 0
        self.epoch = 0
        self.count = 0
        self.dirty = 0
        self.bad_parity = False


class Slice:
    def __init__(self, index):
        self.index = index
        self.ways = [[Entry() for _ in range(WAYS)] for _ in range(SETS)]
        self.epoch = 0
        self.records = []
        self.parity_events = 0
        self.parity_lost = defaultdict(int)
        self.inject_next = False
        self.swept = [True] * SETS
        self.sweeping = False

    def invalidate(self):
        for row in self.ways:
            for entry in row:
                entry.clear()

    def _record(self, page, count, dirty, epoch):
        self.records.append(make_record(page, count, dirty, epoch))

    def _write(self, entry):
        if self.inject_next:
            entry.bad_parity = True
            self.inject_next = False

    def _check_parity(self, set_index, row):
        bad = [entry for entry in row if entry.bad_parity]
        if bad:
            self.parity_events += 1
            for entry in bad:
                if entry.valid:
                    self.parity_lost[page_from(set_index, entry.tag)] += entry.count
                entry.clear()
        return bad

    def _old(self, entry):
        return entry.valid and entry.epoch != self.epoch

    def _mark(self, set_index, row):
        if self.sweeping and not any(self._old(entry) for entry in row):
            self.swept[set_index] = True

    def update(self, page, increment=1, segments=0):
        """One operation: increment the page's count and OR in the segment mask."""
        set_index = set_of(page)
        tag = tag_of(page)
        row = self.ways[set_index]
        bad = self._check_parity(set_index, row)

        hit = next((entry for entry in row if entry.valid and entry.tag == tag), None)
        if hit is not None and hit.epoch == self.epoch:
            if hit.count + increment > COUNT_MAX:
                self._record(page, hit.count, hit.dirty, hit.epoch)
                hit.count = increment
                hit.dirty = segments
            else:
                hit.count += increment
                hit.dirty |= segments
            self._write(hit)
        elif hit is not None:
            self._record(page, hit.count, hit.dirty, hit.epoch)
            hit.epoch = self.epoch
            hit.count = increment
            hit.dirty = segments
            self._write(hit)
        else:
            victim = bad[0] if bad else self._victim(row)
            if victim.valid:
                self._record(page_from(set_index, victim.tag), victim.count, victim.dirty, victim.epoch)
            victim.valid = True
            victim.tag = tag
            victim.epoch = self.epoch
            victim.count = increment
            victim.dirty = segments
            self._write(victim)
        self._mark(set_index, row)

    def _victim(self, row):
        for entry in row:
            if not entry.valid:
                return entry
        for entry in row:
            if entry.epoch != self.epoch:
                return entry
        return min(row, key=lambda entry: entry.count)

    def harvest(self, epoch):
        self.epoch = epoch
        self.swept = [False] * SETS
        self.sweeping = True

    def sweep_step(self):
        """One sweep pass on the first unmarked set; returns False when the marker was sent."""
        if not self.sweeping:
            return False
        for set_index in range(SETS):
            if self.swept[set_index]:
                continue
            row = self.ways[set_index]
            self._check_parity(set_index, row)
            for entry in row:
                if self._old(entry):
                    self._record(page_from(set_index, entry.tag), entry.count, entry.dirty, entry.epoch)
                    entry.clear()
                    self._write(entry)
                    break
            self._mark(set_index, row)
            return True
        self.records.append(marker(self.index, self.epoch))
        self.sweeping = False
        return False

    def sweep_all(self):
        while self.sweep_step():
            pass

    def resident(self):
        found = {}
        for set_index, row in enumerate(self.ways):
            for entry in row:
                if entry.valid:
                    found[page_from(set_index, entry.tag)] = (entry.count, entry.dirty, entry.epoch)
        return found


def merge_stream(events):
    """Pair merge of one slice's snoops: events are (cycle, addr) in cycle order.

    A snoop one cycle behind an unmerged operation to the same page joins it.
    Returns operations as (page, increment, segment mask).
    """
    operations = []
    last_cycle = None
    last_merged = True
    for cycle, addr in events:
        page = page_of(addr)
        segment = 1 << segment_of(addr)
        if (last_cycle is not None and cycle == last_cycle + 1 and not last_merged
                and operations[-1][0] == page):
            previous = operations[-1]
            operations[-1] = (page, previous[1] + 1, previous[2] | segment)
            last_merged = True
        else:
            operations.append((page, 1, segment))
            last_merged = False
        last_cycle = cycle
    return operations


# WHOLE DESIGN

class Tracker:
    def __init__(self):
        self.slices = [Slice(index) for index in range(4)]
        self.epoch = 0

    def run(self, channel, events):
        for page, increment, segments in merge_stream(events):
            self.slices[channel].update(page, increment, segments)

    def harvest(self):
        self.epoch = (self.epoch + 1) % EPOCHS
        for piece in self.slices:
            piece.harvest(self.epoch)
            piece.sweep_all()

    def records(self):
        return [record for piece in self.slices for record in piece.records]


def account(offered, records, lost=0, parity_lost=None, discarded=None):
    """Exactly-once accounting of one run.

    offered maps page to (writes, segment mask).  records are the records that
    reached the host, in arrival order.  lost is the sum of LOST_COUNT, and
    parity_lost and discarded map pages to writes lost to parity or to
    discarded lines.  Returns a list of faults, empty when the run reconciles.
    """
    faults = []
    delivered = defaultdict(int)
    dirty = defaultdict(int)
    for record in records:
        if is_pad(record) or is_marker(record):
            continue
        page, count, mask, _ = split_record(record)
        if count == 0:
            faults.append("record %016x has count zero and is neither pad nor marker" % record)
            continue
        if page not in offered:
            faults.append("record %016x names page %07x that was never written" % (record, page))
            continue
        delivered[page] += count
        dirty[page] |= mask

    missing = 0
    for page, (writes, mask) in offered.items():
        others = (parity_lost or {}).get(page, 0) + (discarded or {}).get(page, 0)
        if delivered[page] + others > writes:
            faults.append("page %07x counted %d times for %d writes" % (page, delivered[page] + others, writes))
        missing += writes - delivered[page] - others
        if dirty[page] & ~mask:
            faults.append("page %07x dirty %04x outside written segments %04x" % (page, dirty[page], mask))
    if missing != lost:
        faults.append("%d writes unaccounted against LOST_COUNT total %d" % (missing, lost))
    return faults
