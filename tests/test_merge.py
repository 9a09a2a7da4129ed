from tsf.hits import make_hit
from tsf.merge import merge_lanes


def hits(layer, link, count):
    return [make_hit(layer, link, 600 + 16 * index, 1000 + link) for index in range(count)]


def lanes_of(result):
    return [list(lane) for lane in result]


def link_set(**filled):
    links = [[] for _ in range(6)]
    for name, words in filled.items():
        links[int(name[4:])] = words
    return links


def test_order_is_hit_index_then_link():
    even, odd = hits(1, 0, 3), hits(1, 1, 3)
    lanes = lanes_of(merge_lanes(link_set(link0=even, link1=odd)))
    assert lanes[0] == [even[0], odd[0], even[1], odd[1], even[2], odd[2]]
    assert lanes[1] == [] and lanes[2] == []


def test_every_pair_has_its_own_lane():
    links = [hits(1 + link // 2, link, 2) for link in range(6)]
    lanes = lanes_of(merge_lanes(links))
    for lane in range(3):
        even, odd = links[2 * lane], links[2 * lane + 1]
        assert lanes[lane] == [even[0], odd[0], even[1], odd[1]]


def test_link_ahead_is_held_back():
    even, odd = hits(3, 4, 1), hits(3, 5, 4)
    lanes = lanes_of(merge_lanes(link_set(link4=even, link5=odd)))
    assert lanes[2] == [even[0], odd[0], odd[1], odd[2], odd[3]]

    even, odd = hits(2, 2, 4), hits(2, 3, 2)
    lanes = lanes_of(merge_lanes(link_set(link2=even, link3=odd)))
    assert lanes[1] == [even[0], odd[0], even[1], odd[1], even[2], even[3]]


def test_lost_link_is_not_waited_for():
    odd = hits(1, 1, 3)
    lanes = lanes_of(merge_lanes(link_set(link1=odd), lost={0}))
    assert lanes[0] == odd

    even = hits(3, 4, 3)
    lanes = lanes_of(merge_lanes(link_set(link4=even), lost={5}))
    assert lanes[2] == even


def test_wrong_layer_is_dropped_and_counted():
    good = hits(2, 2, 2)
    stray = make_hit(3, 2, 900, 1000)
    counters = {}
    result = merge_lanes(link_set(link2=[good[0], stray, good[1]]), counters=counters)
    assert lanes_of(result)[1] == good
    assert counters["format_error"] == 1
