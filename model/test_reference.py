import json
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cheviot_tlb  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def load(name):
    with open(os.path.join(CASES, name)) as handle:
        return [json.loads(line) for line in handle if line.strip()]


def run(events):
    return cheviot_tlb.check(json.dumps(event) for event in events)


def edited(events, time, ev, **changes):
    result = []
    for event in events:
        event = dict(event)
        if event["t"] == time and event["ev"] == ev:
            event.update(changes)
        result.append(event)
    return result


def without(events, time, ev):
    return [event for event in events if not (event["t"] == time and event["ev"] == ev)]


class ReferenceTest(unittest.TestCase):

    def setUp(self):
        self.good = load("good_basic.jsonl")

    def assertFails(self, events, text):
        errors = run(events)
        self.assertTrue(any(text in error for error in errors), errors)

    def test_good_trace_passes(self):
        self.assertEqual(run(self.good), [])

    def test_stale_translation_after_invalidation_fails(self):
        self.assertFails(load("bad_stale_after_invalidation.jsonl"), "lane 0 shows ppn 0x1000")

    def test_hit_responses_in_pass_order(self):
        events = edited(self.good, 174, "hit", tag=1)
        self.assertFails(events, "hit response tag 1, expected 0")

    def test_lane_reported_twice(self):
        events = edited(self.good, 75, "fill", mask=0x1F)
        self.assertFails(events, "not open")

    def test_lane_never_reported(self):
        self.assertFails(without(self.good, 65, "fill"), "never reported")

    def test_page_split_over_fills(self):
        events = edited(self.good, 75, "fill", mask=0x3)
        self.assertFails(events, "not exactly the open lanes of one page")

    def test_second_request_while_outstanding(self):
        events = edited(self.good, 42, "l2req", vpn=256)
        self.assertFails(events, "second L2 request")

    def test_request_without_waiting_lane(self):
        events = self.good[:-1] + [{"t": 190, "ev": "l2req", "id": 3, "vpn": 999, "vmid": 1}, self.good[-1]]
        self.assertFails(events, "no open lane waits")

    def test_disabled_vmid_must_be_in_hit_response(self):
        events = edited(self.good, 174, "hit", mask=0, fault=0)
        self.assertFails(events, "disabled VMID missing")

    def test_translation_not_returned_by_l2(self):
        events = edited(self.good, 124, "hit", ppn=[0, 0, 4098] + [0] * 5)
        self.assertFails(events, "lane 2 shows ppn 0x1002")

    def test_pass_inside_invalidation_may_see_either(self):
        # the second pass is taken before the invalidation's response
        events = edited(self.good, 100, "pass", t=90)
        events = [e for e in events if not (e["t"] in (121, 140) and e["ev"] in ("l2req", "l2rsp"))]
        events = edited(events, 146, "fill", ppn=4096)
        self.assertEqual(run(sorted(events, key=lambda e: e["t"])), [])

    def test_waiting_miss_of_a_disabled_vmid_fills_with_fault(self):
        events = [e for e in self.good if e["t"] <= 75]
        events += [{"t": 50, "ev": "en", "reg": 0, "value": 28}, {"t": 52, "ev": "en_done", "reg": 0},
                   {"t": 200, "ev": "end"}]
        events = edited(events, 65, "fill", ppn=0, fault=1)
        self.assertEqual(run(sorted(events, key=lambda e: e["t"])), [])

    def test_page_invalidation_keeps_other_vmids(self):
        events = edited(self.good, 80, "inv", vmid=2)
        events = edited(events, 95, "inv_done", vmid=2)
        events = [e for e in events if not (e["t"] in (121, 140) and e["ev"] in ("l2req", "l2rsp"))]
        events = edited(events, 146, "fill", ppn=4096)
        self.assertEqual(run(events), [])

    def test_trace_of_sixteen_lanes(self):
        wide = []
        for event in self.good:
            event = dict(event)
            if event["ev"] == "pass":
                event["lanes"] = event["lanes"] + [-1] * 8
            if event["ev"] == "hit":
                event["ppn"] = event["ppn"] + [0] * 8
            wide.append(event)
        self.assertEqual(run(wide), [])

    def test_hit_response_of_another_width(self):
        events = edited(self.good, 124, "hit", ppn=[0, 0, 4097] + [0] * 13)
        self.assertFails(events, "not 8 lanes wide")

    def test_core_reset_drops_passes(self):
        events = [e for e in self.good if e["t"] <= 44] + [{"t": 50, "ev": "core_reset"}, {"t": 200, "ev": "end"}]
        self.assertEqual(run(events), [])

    def test_page_entry_is_stable(self):
        self.assertEqual(cheviot_tlb.page_entry(0x100, 1, 0), cheviot_tlb.page_entry(0x100, 1, 0))
        self.assertNotEqual(cheviot_tlb.page_entry(0x100, 1, 0), cheviot_tlb.page_entry(0x100, 1, 1))


if __name__ == "__main__":
    unittest.main()
