import json
import sys

MASK64 = (1 << 64) - 1


# PAGE TABLE

def mix64(x):
    x = (x + 0x9E3779B97F4A7C15) & MASK64
    x = ((x ^ (x >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    x = ((x ^ (x >> 27)) * 0x94D049BB133111EB) & MASK64
    return x ^ (x >> 31)


def page_entry(vpn, vmid, version):
    """Translation (ppn, fault) that the testbench's page table gives a page in a version."""
    h = mix64((vmid << 56) | (vpn << 24) | (version & 0xFFFFFF))
    ppn = h & 0xFFFFFFF
    if ppn == 0:
        ppn = 1
    return ppn, int(((h >> 32) & 0xF) == 0)


def covers(kind, inv_vmid, inv_vpn, vpn, vmid):
    if kind == 1:
        return True
    if kind == 2:
        return vmid == inv_vmid
    return kind == 3 and vmid == inv_vmid and vpn == inv_vpn


# PASSES

class Pass:
    def __init__(self, event):
        self.q = event["q"]
        self.tag = event["tag"]
        self.vmid = event["vmid"]
        self.taken = event["t"]
        self.vpn = [None if v is None or v < 0 else v for v in event["lanes"]]
        self.lanes = len(self.vpn)
        self.open = {i for i in range(self.lanes) if self.vpn[i] is not None}
        self.hit_seen = False
        self.lowest = {}
        self.enable_values = set()

    def group(self, lane):
        return {i for i in range(self.lanes) if self.vpn[i] is not None and self.vpn[i] == self.vpn[lane]}


class Checker:
    """Checks a trace of the block's ports against the interface rules.

    Every lane is reported once, hit responses come in pass order, and each
    result is a page-table translation in a version that no completed
    invalidation rules out and that the L2 TLB has returned, or the disabled
    result where the VMID may have been disabled.
    """

    def __init__(self):
        self.errors = []
        self.page_table = {}
        self.passes = {q: [] for q in range(4)}
        self.inv_issued = {"all": 0, "vmid": {}, "page": {}}
        self.inv_committed = {"all": 0, "vmid": {}, "page": {}}
        self.enable_committed = [0] * 8
        self.enable_pending = [None] * 8
        self.l2_outstanding = {}
        self.l2_returned = {}
        self.time = 0

    # versions

    def version(self, counts, vpn, vmid):
        return (counts["all"] + counts["vmid"].get(vmid, 0)
                + counts["page"].get((vmid, vpn), 0))

    def translation(self, vpn, vmid, version):
        if (vpn, vmid, version) in self.page_table:
            return self.page_table[(vpn, vmid, version)]
        return page_entry(vpn, vmid, version)

    def error(self, text):
        self.errors.append("t=%d: %s" % (self.time, text))

    # enables

    def enable_now(self, vmid):
        register, bit = divmod(vmid, 32)
        values = {(self.enable_committed[register] >> bit) & 1}
        if self.enable_pending[register] is not None:
            values.add((self.enable_pending[register] >> bit) & 1)
        return values

    def allowed_results(self, p, lane, in_hit):
        """Set of (ppn, fault) that a lane may show now, with None for the disabled result."""
        vpn = p.vpn[lane]
        allowed = set()
        enables = p.enable_values | self.enable_now(p.vmid)
        # a fill may carry the disabled result only while the enable is changing
        if 0 in enables and (in_hit or 1 in enables):
            allowed.add(None)
        if 1 in p.enable_values | self.enable_now(p.vmid):
            newest = self.version(self.inv_issued, vpn, p.vmid)
            returned = self.l2_returned.get((vpn, p.vmid), set())
            for version in range(p.lowest[lane], newest + 1):
                if version in returned:
                    allowed.add(self.translation(vpn, p.vmid, version))
        return allowed

    def describe(self, p, lane):
        vpn = p.vpn[lane]
        return "vpn %#x vmid %d versions %d..%d returned %s" % (
            vpn, p.vmid, p.lowest[lane], self.version(self.inv_issued, vpn, p.vmid),
            sorted(self.l2_returned.get((vpn, p.vmid), set())))

    def waiting(self, vpn, vmid):
        return any(p.vmid == vmid and any(p.vpn[i] == vpn for i in p.open)
                   for q in range(4) for p in self.passes[q])

    # events

    def feed(self, event):
        self.time = event.get("t", self.time)
        handler = getattr(self, "on_" + event["ev"], None)
        if handler is None:
            self.error("unknown event %s" % event["ev"])
        else:
            handler(event)

    def on_start(self, event):
        pass

    def on_pt(self, event):
        self.page_table[(event["vpn"], event["vmid"], event["ver"])] = (event["ppn"], event["fault"])

    def on_pass(self, event):
        p = Pass(event)
        if any(other.tag == p.tag for other in self.passes[p.q]):
            self.error("q%d tag %d reused while its pass is in flight" % (p.q, p.tag))
        for lane in p.open:
            p.lowest[lane] = self.version(self.inv_committed, p.vpn[lane], p.vmid)
        p.enable_values = self.enable_now(p.vmid)
        self.passes[p.q].append(p)

    def check_lane(self, p, lane, ppn, fault, in_hit):
        allowed = self.allowed_results(p, lane, in_hit)
        seen = None if (ppn == 0 and fault == 1 and None in allowed) else (ppn, fault)
        if seen not in allowed:
            self.error("q%d tag %d lane %d shows ppn %#x fault %d, allowed %s for %s" % (
                p.q, p.tag, lane, ppn, fault,
                sorted(allowed, key=lambda a: (a is not None, a)), self.describe(p, lane)))

    def retire(self, p):
        if p.hit_seen and not p.open:
            self.passes[p.q].remove(p)

    def on_hit(self, event):
        q, mask = event["q"], event["mask"]
        waiting = [p for p in self.passes[q] if not p.hit_seen]
        if not waiting:
            self.error("q%d hit response tag %d with no pass waiting for one" % (q, event["tag"]))
            return
        p = waiting[0]
        if event["tag"] != p.tag:
            self.error("q%d hit response tag %d, expected %d" % (q, event["tag"], p.tag))
        if len(event["ppn"]) != p.lanes or mask >> p.lanes:
            self.error("q%d tag %d hit response is not %d lanes wide" % (q, p.tag, p.lanes))
            return
        lanes = {i for i in range(p.lanes) if mask >> i & 1}
        if lanes - p.open:
            self.error("q%d tag %d hit response reports lanes %s not open" % (q, p.tag, sorted(lanes - p.open)))
        for lane in range(p.lanes):
            ppn, fault = event["ppn"][lane], event["fault"] >> lane & 1
            if lane not in lanes:
                if ppn or fault:
                    self.error("q%d tag %d lane %d not reported but carries a result" % (q, p.tag, lane))
                continue
            if lane not in p.open:
                continue
            if p.group(lane) & p.open - lanes:
                self.error("q%d tag %d lanes of one page split over responses" % (q, p.tag))
            self.check_lane(p, lane, ppn, fault, True)
        if self.enable_now(p.vmid) | p.enable_values == {0} and p.open - lanes:
            self.error("q%d tag %d lanes of a disabled VMID missing from the hit response" % (q, p.tag))
        p.open -= lanes
        p.hit_seen = True
        self.retire(p)

    def on_fill(self, event):
        q, mask = event["q"], event["mask"]
        owners = [p for p in self.passes[q] if p.tag == event["tag"]]
        if not owners:
            self.error("q%d fill response for tag %d with no pass in flight" % (q, event["tag"]))
            return
        p = owners[0]
        if mask >> p.lanes:
            self.error("q%d tag %d fill response reports lanes beyond the %d of the pass" % (q, p.tag, p.lanes))
            return
        lanes = {i for i in range(p.lanes) if mask >> i & 1}
        if not lanes:
            self.error("q%d tag %d fill response with no lanes" % (q, p.tag))
            return
        if lanes - p.open:
            self.error("q%d tag %d fill response reports lanes %s not open" % (q, p.tag, sorted(lanes - p.open)))
            return
        first = min(lanes)
        if lanes != p.group(first) & p.open:
            self.error("q%d tag %d fill response lanes %s are not exactly the open lanes of one page" % (
                q, p.tag, sorted(lanes)))
        self.check_lane(p, first, event["ppn"], event["fault"], False)
        p.open -= lanes
        self.retire(p)

    def on_l2req(self, event):
        key = (event["vpn"], event["vmid"])
        if event["id"] in self.l2_outstanding:
            self.error("L2 request id %d reused while outstanding" % event["id"])
        if not self.waiting(*key):
            self.error("L2 request for vpn %#x vmid %d, which no open lane waits for" % key)
        version = self.version(self.inv_issued, *key)
        for other, other_version, racing in self.l2_outstanding.values():
            if other == key and other_version == version and not racing:
                self.error("second L2 request for vpn %#x vmid %d while one is outstanding" % key)
        # an invalidation in progress may still mark the entry of this request
        racing = self.version(self.inv_committed, *key) != version
        self.l2_outstanding[event["id"]] = (key, version, racing)

    def on_l2rsp(self, event):
        if event["id"] not in self.l2_outstanding:
            self.error("L2 response for id %d, which is not outstanding" % event["id"])
            return
        key, version, _ = self.l2_outstanding.pop(event["id"])
        if (event["ppn"], event["fault"]) != self.translation(key[0], key[1], version):
            self.error("L2 response for vpn %#x vmid %d differs from the page table" % key)
        self.l2_returned.setdefault(key, set()).add(version)

    def scope_count(self, counts, kind, vmid, vpn):
        if kind == 1:
            return counts["all"]
        if kind == 2:
            return counts["vmid"].get(vmid, 0)
        return counts["page"].get((vmid, vpn), 0)

    def on_inv(self, event):
        kind, vmid, vpn = event["kind"], event["vmid"], event["vpn"]
        if kind == 1:
            self.inv_issued["all"] += 1
        elif kind == 2:
            self.inv_issued["vmid"][vmid] = self.inv_issued["vmid"].get(vmid, 0) + 1
        else:
            self.inv_issued["page"][(vmid, vpn)] = self.inv_issued["page"].get((vmid, vpn), 0) + 1

    def on_inv_done(self, event):
        kind, vmid, vpn = event["kind"], event["vmid"], event["vpn"]
        if kind == 1:
            self.inv_committed["all"] = self.inv_issued["all"]
        elif kind == 2:
            self.inv_committed["vmid"][vmid] = self.inv_issued["vmid"].get(vmid, 0)
        else:
            self.inv_committed["page"][(vmid, vpn)] = self.inv_issued["page"].get((vmid, vpn), 0)

    def on_en(self, event):
        register = event["reg"]
        for p in (p for q in range(4) for p in self.passes[q] if p.vmid // 32 == register):
            p.enable_values.add((event["value"] >> (p.vmid % 32)) & 1)
        self.enable_pending[register] = event["value"]

    def on_en_done(self, event):
        register = event["reg"]
        if self.enable_pending[register] is not None:
            self.enable_committed[register] = self.enable_pending[register]
        self.enable_pending[register] = None

    def on_axi_reset(self, event):
        for p in (p for q in range(4) for p in self.passes[q]):
            p.enable_values.add(0)
        self.enable_pending = [0] * 8

    def on_core_reset(self, event):
        self.passes = {q: [] for q in range(4)}
        self.l2_outstanding = {}
        self.inv_committed = {"all": self.inv_issued["all"],
                              "vmid": dict(self.inv_issued["vmid"]),
                              "page": dict(self.inv_issued["page"])}

    def on_read(self, event):
        pass

    def on_end(self, event):
        for q in range(4):
            for p in self.passes[q]:
                if not p.hit_seen:
                    self.error("q%d tag %d never got its hit response" % (q, p.tag))
                if p.open:
                    self.error("q%d tag %d lanes %s never reported" % (q, p.tag, sorted(p.open)))


def read_events(lines):
    """JSON events, one a line, bare or after the bench's TRACE prefix."""
    for line in lines:
        line = line.strip()
        if line.startswith("TRACE "):
            line = line[6:]
        if line.startswith("{"):
            yield json.loads(line)


def check(lines):
    checker = Checker()
    for event in read_events(lines):
        checker.feed(event)
    return checker.errors


def main(paths):
    failed = False
    for path in paths:
        with open(path) as handle:
            errors = check(handle)
        for text in errors[:20]:
            print("%s: %s" % (path, text))
        print("%s: %s" % (path, "FAIL, %d errors" % len(errors) if errors else "PASS"))
        failed |= bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
