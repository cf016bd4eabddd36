"""Link scenarios described as plain data."""

from .link import LinkBench
from .receiver import LinkConfig
from .transmitter import TrainingPlan

HEADER_ERROR = 1 << 20


class _Corruptor:
    """Flips a header bit in chosen flits.

    Rules: {"kind": "data", "index": i, "transmissions": [1, 2]} hits those
    sends of data flit i, and {"kind": "null", "after_data": i} hits the first
    NULL flit after data flit i was first sent.
    """

    def __init__(self, rules):
        self.rules = [dict(rule) for rule in rules]
        self.sends = {}
        self.hits = []

    def __call__(self, sent):
        if sent.kind == "data":
            self.sends[sent.data_index] = self.sends.get(sent.data_index, 0) + 1
        for rule in self.rules:
            if self._matches(rule, sent):
                self.hits.append(sent)
                return int(rule.get("mask", HEADER_ERROR))
        return 0

    def _matches(self, rule, sent):
        if rule["kind"] != sent.kind:
            return False
        if sent.kind == "data":
            return (sent.data_index == rule["index"]
                    and self.sends[sent.data_index] in rule.get("transmissions", [1]))
        if rule.get("done") or rule["after_data"] not in self.sends:
            return False
        rule["done"] = True
        return True


def _credit_policy(credits, bench_holder):
    if "withhold_until_held" in credits:
        level = credits["withhold_until_held"]
        state = {"released": False}

        def policy(cycle):
            bench = bench_holder[0]
            if bench is not None and len(bench.receiver.buffer) >= level:
                state["released"] = True
            return 2 if state["released"] else 0
        return policy
    pattern = credits.get("pattern", [2])
    return lambda cycle: pattern[cycle % len(pattern)]


def build(description):
    """LinkBench for a scenario description."""
    traffic_pattern = description.get("traffic", [1])
    holder = [None]
    corruptor = _Corruptor(description.get("corrupt", []))
    bench = LinkBench(
        deskew_depth=description.get("deskew_depth", 8),
        skew=description.get("skew"),
        shift=description.get("shift"),
        plan=TrainingPlan(**description.get("plan", {})),
        traffic=lambda number: bool(traffic_pattern[number % len(traffic_pattern)]),
        corrupt=corruptor,
        data_limit=description.get("data_limit"),
        config=LinkConfig(**description.get("config", {})),
        credit_policy=_credit_policy(description.get("credits", {}), holder),
        credit_window=description.get("credits", {}).get("window", 256),
        use_mark=description.get("use_mark", True),
    )
    holder[0] = bench
    bench.corruptor = corruptor
    return bench


def run(description, limit=20000):
    """Bring the link up, apply the scheduled events and run until all data has left.

    Event cycles count from the first time the link is up. Events:
    {"at": c, "retrain": true} or {"at": c, "slip": [lane, bits]}.
    """
    bench = build(description)
    bench.run_until_up(limit)
    up = bench.cycle
    events = sorted(description.get("events", []), key=lambda event: event["at"])
    total = description["data_limit"]

    def finished():
        return (len(bench.switch.received) >= total and bench.transmitter.tokens == 256
                and not events)

    while not finished():
        if bench.cycle - up > limit:
            raise AssertionError(f"scenario not finished after {limit} cycles")
        retrain = False
        while events and bench.cycle - up >= events[0]["at"]:
            event = events.pop(0)
            retrain |= event.get("retrain", False)
            if "slip" in event:
                bench.channel.slip(*event["slip"])
        bench.step(retrain=retrain)
    return bench
