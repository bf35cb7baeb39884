"""Reference model self-check"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import borax_model as model  # noqa: E402


def row_of(fields):
    value = 0
    for index, item in enumerate(fields):
        value |= (item & 0xFFFF) << (16 * index)
    return value


def node(feature, threshold):
    return (threshold << 5) | feature


def subtree_row(nodes, leaves):
    return row_of(list(nodes) + list(leaves))


def doc_beats(features):
    return row_of(features[:16]), row_of(features[16:])


def load_tuser(table, row):
    return (table << 9) | row


def fill_lanes(borax, coarse, fine):
    for lane in range(2):
        for index in range(16):
            borax.load(load_tuser(2 * lane, index), coarse)
        for address in range(256):
            borax.load(load_tuser(2 * lane + 1, address), fine)


def fill_forest(borax, top, leaves, nodes=(node(0, 0x80),) * 3):
    geometry = borax.geometry
    for engine in range(geometry.engines):
        for slot in range(geometry.trees_per_engine):
            borax.load(load_tuser(geometry.top_table(engine), slot), top)
            for path in range(16):
                row = subtree_row(nodes, leaves)
                borax.load(load_tuser(geometry.subtree_table(engine), 16 * slot + path), row)


def simple_model(engines=8, leaves=(1, 2, 3, 4)):
    # Coarse boundaries 0x1000 apart and fine boundaries 0x100 apart give code = feature >> 8.
    borax = model.Borax(engines)
    coarse = row_of([0xFFFF] + [0x1000 * index for index in range(1, 16)])
    fill_lanes(borax, coarse, 0)
    for lane in range(2):
        for index in range(16):
            for coarse_index in range(16):
                base = 0x1000 * coarse_index
                fine = row_of([0xFFFF] + [base + 0x100 * step for step in range(1, 16)])
                borax.load(load_tuser(2 * lane + 1, (index << 4) | coarse_index), fine)
    top = row_of([node(0, 0x80)] * 15 + [0xFFFF])
    fill_forest(borax, top, leaves)
    return borax


def check(name, seen, expected):
    if seen != expected:
        raise AssertionError(f"{name}: expected {expected!r}, model gives {seen!r}")
    print(f"  ok  {name}")


def case_buckets():
    row = row_of([0xFFFF, 10, 20, 30, 40, 50, 60, 70, 80, 90, 100, 110, 120, 130, 140, 150])
    check("bucket below every boundary", model.bucket(row, 9), 0)
    check("bucket on a boundary counts it", model.bucket(row, 20), 2)
    check("bucket between boundaries", model.bucket(row, 25), 2)
    check("bucket above every boundary", model.bucket(row, 0xFFFF), 15)
    check("bucket ignores entry 0", model.bucket(row_of([0] * 16), 0), 15)
    unsorted = row_of([0, 500, 5, 400, 7, 300, 9, 200, 11, 100, 13, 0xFFFF, 15, 0, 17, 1])
    check("bucket of an unsorted row", model.bucket(unsorted, 12), 6)


def case_codes():
    borax = simple_model()
    features = [0x0000, 0x0100, 0x12FF, 0x1300, 0xEFFF, 0xF000, 0xFFFF] + [0x4242] * 25
    codes = borax.scorer.codes(features)
    check("codes of the simple model", codes[:7], [0x00, 0x01, 0x12, 0x13, 0xEF, 0xF0, 0xFF])


def case_walks():
    borax = simple_model()
    left = [0x8000] + [0] * 31
    right = [0x8100] + [0] * 31
    check("code equal to every threshold walks left", borax.scorer.path(0, 0, borax.scorer.codes(left)), 0)
    check("code above every threshold walks right", borax.scorer.path(0, 0, borax.scorer.codes(right)), 15)
    check("leftmost leaf", borax.scorer.leaf(0, 0, borax.scorer.codes(left)), 1)
    check("rightmost leaf", borax.scorer.leaf(0, 0, borax.scorer.codes(right)), 4)

    # Tree whose levels alternate: root right, then left, right, left gives path 0b1010.
    top_nodes = [node(1, 0x10)] * 15 + [0]
    top_nodes[0] = node(0, 0x7F)
    top_nodes[2] = node(2, 0x20)
    top_nodes[5] = node(3, 0x00)
    top_nodes[12] = node(4, 0x50)
    borax.load(load_tuser(4, 3), row_of(top_nodes))
    codes = [0x80, 0x00, 0x20, 0x01, 0x50] + [0] * 27
    check("mixed path", borax.scorer.path(0, 3, codes), 0b1010)
    borax.load(load_tuser(5, 16 * 3 + 0b1010), subtree_row([node(5, 0x30), node(6, 0x00), node(7, 0x00)], [11, -22, 33, -44]))
    codes[5], codes[7] = 0x31, 0x01
    check("subtree right then right", borax.scorer.leaf(0, 3, codes), -44)
    codes[7] = 0x00
    check("subtree right then left", borax.scorer.leaf(0, 3, codes), 33)


def case_scores():
    document = doc_beats([0x4000] * 32)
    borax = simple_model(leaves=(1, 1, 1, 1))
    check("one per tree", borax.beat(0, 0, 0xA5, document[0]), None)
    check("128 trees of leaf 1", borax.beat(0, 1, 0, document[1]), (0xA5, 128))

    for engines in (6, 10):
        borax = simple_model(engines, leaves=(1, 1, 1, 1))
        borax.beat(0, 0, 7, document[0])
        check(f"slots past tree 127 add zero at {engines} engines", borax.beat(0, 1, 0, document[1]), (7, 128))

    borax = simple_model(leaves=(32767,) * 4)
    borax.beat(0, 0, 1, document[0])
    check("all-maximum leaves", borax.beat(0, 1, 0, document[1]), (1, 0x003FFF80))
    borax = simple_model(leaves=(-32768,) * 4)
    borax.beat(0, 0, 2, document[0])
    check("all-minimum leaves sign-extend", borax.beat(0, 1, 0, document[1]), (2, 0xFFC00000))
    check("tree 4 is engine 0 slot 4 at 8 engines", model.Geometry(8).slot_of(4), (0, 4))
    check("tree 127 is engine 5 slot 17 at 6 engines", model.Geometry(6).slot_of(127), (5, 17))
    check("accumulator at 6 engines", model.Geometry(6).accumulator_bits, 21)
    check("subtree rows at 6 engines", model.Geometry(6).subtree_rows, 512)
    check("document interval at 6 engines", model.Geometry(6).doc_interval, 22)


def case_framing():
    borax = simple_model(leaves=(1, 1, 1, 1))
    beat0, beat1 = doc_beats([0x4000] * 32)
    check("one-beat document", borax.beat(0, 1, 5, beat0), None)
    check("one-beat document counted", borax.doc_drops, 1)

    borax.beat(0, 0, 6, beat0)
    borax.beat(0, 0, 0, beat1)
    check("three-beat document ends", borax.beat(0, 1, 0, beat1), None)
    check("three-beat document counted once", borax.doc_drops, 2)

    for beat in range(3):
        borax.beat(0, 0, 8, beat0)
    check("four-beat document ends", borax.beat(0, 1, 0, beat1), None)
    check("four-beat document counted once", borax.doc_drops, 3)

    borax.beat(0, 0, 9, beat0)
    borax.beat(1, 0, load_tuser(5, 0), subtree_row([node(0, 0x80)] * 3, (3, 3, 3, 3)))
    check("document interrupted by a load", borax.doc_drops, 4)
    borax.beat(0, 0, 10, beat0)
    check("load written before the next document", borax.beat(0, 1, 0, beat1), (10, 130))

    borax.beat(0, 0, 11, beat0)
    borax.beat(0, 0, 0, beat1)
    borax.beat(1, 1, load_tuser(5, 0), subtree_row([node(0, 0x80)] * 3, (1, 1, 1, 1)))
    check("load ends a discard without a count", borax.doc_drops, 5)

    for table, row in ((20, 0), (31, 0), (0, 64), (1, 256), (4, 64), (5, 256)):
        check(f"load to table {table} row {row} dropped", borax.load(load_tuser(table, row), 0), False)
    check("load drops counted", borax.load_drops, 6)
    for _ in range(255):
        borax.beat(0, 1, 0, beat0)
    check("document drops wrap at 256", borax.doc_drops, 4)
    borax.core_reset()
    check("core reset clears the counters", (borax.doc_drops, borax.load_drops), (0, 0))
    borax.beat(0, 0, 12, beat0)
    check("core reset keeps the tables", borax.beat(0, 1, 0, beat1), (12, 128))


def case_order():
    borax = simple_model(leaves=(1, 1, 1, 1))
    beat0, beat1 = doc_beats([0x4000] * 32)
    borax.beat(0, 0, 1, beat0)
    first = borax.beat(0, 1, 0, beat1)
    borax.beat(1, 0, load_tuser(7, 0), subtree_row([node(0, 0x80)] * 3, (101, 1, 1, 1)))
    borax.beat(0, 0, 2, beat0)
    second = borax.beat(0, 1, 0, beat1)
    check("documents before and after a load", (first, second), ((1, 128), (2, 228)))


def case_unwritten():
    borax = model.Borax()
    beat0, beat1 = doc_beats([0] * 32)
    borax.beat(0, 0, 1, beat0)
    try:
        borax.beat(0, 1, 0, beat1)
    except model.UnwrittenRow:
        print("  ok  unwritten row is refused")
        return
    raise AssertionError("unwritten row: the model scored a document from unwritten tables")


CASES = [case_buckets, case_codes, case_walks, case_scores, case_framing, case_order, case_unwritten]


def run_cases():
    for case in CASES:
        print(f"case {case.__name__}")
        case()


# Wrong models, each of which must fail some case
def strict_compare(row, value):
    return sum(1 for index in range(1, 16) if model.field(row, index) < value)


def entry_zero_compared(row, value):
    return sum(1 for index in range(16) if model.field(row, index) <= value) & 15


def unused_slots_counted(self, engine, codes):
    return sum(self.leaf(engine, slot, codes) for slot in range(self.geometry.trees_per_engine))


def discard_counts_again(self, tdest, tlast, tuser, tdata):
    if not tdest and self.state == self.DISCARD:
        self.count_doc_drop()
    return original_beat(self, tdest, tlast, tuser, tdata)


original_beat = model.Borax.beat

WRONG_MODELS = [
    ("bucket compares with <", model, "bucket", strict_compare),
    ("bucket compares entry 0", model, "bucket", entry_zero_compared),
    ("slots past tree 127 are added", model.Scorer, "engine_sum", unused_slots_counted),
    ("discard beats are counted", model.Borax, "beat", discard_counts_again),
]


def main():
    print("reference model")
    run_cases()

    for name, owner, attribute, replacement in WRONG_MODELS:
        print(f"wrong model: {name}")
        saved = getattr(owner, attribute)
        setattr(owner, attribute, replacement)
        try:
            run_cases()
        except (AssertionError, model.UnwrittenRow) as error:
            print(f"  caught: {error}")
        else:
            print(f"FAIL: the cases pass on the wrong model '{name}'")
            return 1
        finally:
            setattr(owner, attribute, saved)

    print("PASS: model cases hold, and every wrong model fails one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
