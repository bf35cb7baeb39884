"""Borax-TSE reference model"""

TREES = 128
FEATURES = 32
LANE_FEATURES = 16
FIELD_MASK = 0xFFFF


def field(row, index):
    return (row >> (16 * index)) & FIELD_MASK


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def bucket(row, value):
    # Entry 0 is never compared, so the index stays within 0 to 15 for any row.
    return sum(1 for index in range(1, 16) if field(row, index) <= value)


def go_right(node, codes):
    feature = node & 0x1F
    threshold = (node >> 5) & 0xFF
    return codes[feature] > threshold


class UnwrittenRow(Exception):
    pass


class Geometry:
    def __init__(self, engines=8):
        if not 6 <= engines <= 10:
            raise ValueError(f"ENGINES must lie in 6 to 10, not {engines}")
        self.engines = engines
        self.trees_per_engine = -(-TREES // engines)
        self.doc_interval = max(16, self.trees_per_engine)
        self.accumulator_bits = 16 + (self.trees_per_engine - 1).bit_length()
        self.subtree_rows = 256 if self.trees_per_engine * 16 <= 256 else 512
        self.tables = 4 + 2 * engines

    def rows(self, table):
        if table in (1, 3):
            return 256
        if table in (0, 2):
            return 64
        if table % 2 == 0:
            return 64
        return self.subtree_rows

    def width(self, table):
        return 128 if table >= 4 and table % 2 == 1 else 256

    def tree_number(self, engine, slot):
        return engine * self.trees_per_engine + slot

    def slot_of(self, tree):
        return divmod(tree, self.trees_per_engine)

    def top_table(self, engine):
        return 4 + 2 * engine

    def subtree_table(self, engine):
        return 5 + 2 * engine


class Tables:
    def __init__(self, geometry):
        self.geometry = geometry
        self.contents = [[None] * geometry.rows(table) for table in range(geometry.tables)]

    def in_range(self, table, row):
        return table < self.geometry.tables and row < self.geometry.rows(table)

    def write(self, table, row, data):
        mask = (1 << self.geometry.width(table)) - 1
        self.contents[table][row] = data & mask

    def read(self, table, row):
        value = self.contents[table][row]
        if value is None:
            raise UnwrittenRow(f"table {table} row {row} is read before it is written")
        return value

    def copy(self):
        other = Tables(self.geometry)
        other.contents = [list(rows) for rows in self.contents]
        return other


class Scorer:
    def __init__(self, tables):
        self.tables = tables
        self.geometry = tables.geometry

    def code(self, lane, index, feature):
        coarse = bucket(self.tables.read(2 * lane, index), feature)
        fine = bucket(self.tables.read(2 * lane + 1, (index << 4) | coarse), feature)
        return (coarse << 4) | fine

    def codes(self, features):
        return [self.code(number // LANE_FEATURES, number % LANE_FEATURES, value)
                for number, value in enumerate(features)]

    def path(self, engine, slot, codes):
        top = self.tables.read(self.geometry.top_table(engine), slot)
        node = 0
        path = 0
        for _ in range(4):
            right = go_right(field(top, node), codes)
            path = (path << 1) | right
            node = 2 * node + 1 + right
        return path

    def leaf(self, engine, slot, codes):
        path = self.path(engine, slot, codes)
        row = self.tables.read(self.geometry.subtree_table(engine), 16 * slot + path)
        right4 = go_right(field(row, 0), codes)
        right5 = go_right(field(row, 1 + right4), codes)
        return signed16(field(row, 3 + 2 * right4 + right5))

    def engine_sum(self, engine, codes):
        total = 0
        for slot in range(self.geometry.trees_per_engine):
            if self.geometry.tree_number(engine, slot) < TREES:
                total += self.leaf(engine, slot, codes)
        return total

    def score(self, features):
        codes = self.codes(features)
        total = sum(self.engine_sum(engine, codes) for engine in range(self.geometry.engines))
        return total & 0xFFFFFFFF


def features_of(beat0, beat1):
    return [field(beat0, index) for index in range(16)] + [field(beat1, index) for index in range(16)]


def load_address(tuser):
    return (tuser >> 9) & 0x1F, tuser & 0x1FF


class Borax:
    """Ingress framing, load decode and drop counters around the tables"""

    EXPECT_BEAT0 = "expect_beat0"
    EXPECT_BEAT1 = "expect_beat1"
    DISCARD = "discard"

    def __init__(self, engines=8):
        self.geometry = Geometry(engines)
        self.tables = Tables(self.geometry)
        self.scorer = Scorer(self.tables)
        self.core_reset()

    def core_reset(self):
        self.state = self.EXPECT_BEAT0
        self.held_data = 0
        self.held_tag = 0
        self.doc_drops = 0
        self.load_drops = 0

    def count_doc_drop(self):
        self.doc_drops = (self.doc_drops + 1) & 0xFF

    def load(self, tuser, tdata):
        table, row = load_address(tuser)
        if not self.tables.in_range(table, row):
            self.load_drops = (self.load_drops + 1) & 0xFF
            return False
        self.tables.write(table, row, tdata)
        return True

    def beat(self, tdest, tlast, tuser, tdata):
        """One accepted beat. Returns (tag, score) when it completes a document, else None."""
        if tdest:
            if self.state == self.EXPECT_BEAT1:
                self.count_doc_drop()
            self.state = self.EXPECT_BEAT0
            self.load(tuser, tdata)
            return None

        if self.state == self.EXPECT_BEAT0:
            if tlast:
                self.count_doc_drop()
            else:
                self.held_data = tdata
                self.held_tag = tuser & 0xFFFFFFFF
                self.state = self.EXPECT_BEAT1
            return None

        if self.state == self.EXPECT_BEAT1:
            if tlast:
                self.state = self.EXPECT_BEAT0
                score = self.scorer.score(features_of(self.held_data, tdata))
                return self.held_tag, score
            self.count_doc_drop()
            self.state = self.DISCARD
            return None

        if tlast:
            self.state = self.EXPECT_BEAT0
        return None
