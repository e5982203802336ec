# ============================================================================
# test_iwq_ref.py    Checks of the reference model on the review cases
# ============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import iwq_ref  # noqa: E402
from iwq_ref import Fabric, Home, Order, Port, State, Violation, partial_tag, stop_of  # noqa: E402

CASES = ROOT / "tests" / "cases"
LINE = 0x4_0040


def case_named(file: str) -> dict:
    return next(case for case in iwq_ref.load_cases(CASES) if case["file"] == file)


def granted(home: Home, port: int, addr: int) -> None:
    home.grant(port, addr)
    home.grant_credit(stop_of(port))


# ----------------------------------------------------------------------------
# Entry states
# ----------------------------------------------------------------------------


def test_entry_life():
    port = Port(number=0)
    index = port.accept(0x1234, 0)
    assert port.state_of(index) is State.PEND
    gen = port.entries[index].gen
    port.grant(index, gen ^ 1)
    assert port.state_of(index) is State.PEND
    port.grant(index, gen)
    assert port.state_of(index) is State.OWNED
    assert port.check_head()
    assert port.state_of(index) is State.WINDOW
    assert port.launch().addr == 0x1234
    assert port.state_of(index) is State.FREE
    port.deliver(0x1234)
    assert port.window == []


def test_grant_and_snoop_at_one_edge():
    port = Port(number=3)
    index = port.accept(0xABC, 0)
    answer = port.grant_and_snoop(index, port.entries[index].gen, 0xABC)
    assert answer.hit and not answer.ahead
    assert port.state_of(index) is State.LOST
    gen = port.entries[index].gen
    assert port.replay() == index
    assert port.entries[index].gen == gen ^ 1


def test_snoop_leaves_a_pending_entry():
    port = Port(number=0)
    index = port.accept(LINE, 0)
    answer = port.snoop(LINE)
    assert not answer.hit and not answer.ahead
    assert port.state_of(index) is State.PEND
    port.grant(index, port.entries[index].gen)
    assert port.state_of(index) is State.OWNED
    assert port.replay() is None


def test_full_queue_takes_exactly_depth():
    port = Port(number=0, depth=4)
    for seq in range(4):
        port.accept(0x10 + seq, seq)
    assert not port.can_accept()
    with pytest.raises(Violation):
        port.accept(0x20, 4)


# ----------------------------------------------------------------------------
# Launch window
# ----------------------------------------------------------------------------


def test_window_credited_line_is_ahead_and_later_line_is_taken():
    port = Port(number=1)
    for seq in range(3):
        index = port.accept(0x333, seq)
        port.grant(index, port.entries[index].gen)
    assert port.check_head()
    assert not port.check_head()
    answer = port.snoop(0x333)
    assert answer.hit and answer.ahead
    assert [port.state_of(i) for i in range(3)] == [State.WINDOW, State.LOST, State.LOST]


def test_false_match_on_window_neither_takes_nor_aheads():
    port = Port(number=2)
    index = port.accept(0x5_0700, 0)
    port.grant(index, port.entries[index].gen)
    assert port.check_head()
    answer = port.snoop(0x9_0700)
    assert not answer.hit and not answer.ahead
    assert port.state_of(index) is State.WINDOW


def test_window_limit():
    port = Port(number=0)
    for seq in range(iwq_ref.WINDOW + 2):
        index = port.accept(0x1000 + seq, seq)
        port.grant(index, port.entries[index].gen)
    entered = sum(port.check_head() for _ in range(iwq_ref.WINDOW + 2))
    assert entered == iwq_ref.WINDOW
    assert port.snoop(0x1000 + iwq_ref.WINDOW).hit


# ----------------------------------------------------------------------------
# Home's rules
# ----------------------------------------------------------------------------


def test_commit_before_decision_is_ordered_before():
    home = Home()
    granted(home, 0, 0x40)
    snoop = home.snoop(0x40, sent=100)
    home.commit(0, 0x40, cycle=103)
    home.respond(snoop, cycle=108, hit=0, ahead=0)
    assert 0x40 not in home.in_progress


def test_commit_at_decision_needs_ahead():
    home = Home()
    granted(home, 0, 0x40)
    snoop = home.snoop(0x40, sent=100)
    home.commit(0, 0x40, cycle=104)
    home.respond(snoop, cycle=108, hit=0, ahead=1)
    assert 0x40 not in home.in_progress


def test_stale_write_is_caught():
    home = Home()
    granted(home, 0, 0x40)
    snoop = home.snoop(0x40, sent=100)
    home.commit(0, 0x40, cycle=104)
    with pytest.raises(Violation, match="stale write"):
        home.respond(snoop, cycle=108, hit=0, ahead=0)


def test_ahead_waits_for_the_commit():
    home = Home()
    granted(home, 5, 0x80)
    snoop = home.snoop(0x80, sent=10)
    home.respond(snoop, cycle=18, hit=0, ahead=1 << 5)
    assert not home.may_grant(1, 0x80)
    home.commit(5, 0x80, cycle=30)
    assert home.may_grant(1, 0x80)
    with pytest.raises(Violation):
        home.commit(5, 0x80, cycle=31)


@pytest.mark.parametrize("offset", range(-3, 4))
def test_snoop_at_delivery_edge(offset):
    # Commit delivered in cycle 200; the decision edge is 200 + offset, and a
    # decision at the delivery edge is taken before the line leaves the window.
    port, home = Port(number=0), Home()
    addr = 0x6_0A00 + offset
    index = port.accept(addr, 0)
    port.grant(index, port.entries[index].gen)
    granted(home, 0, addr)
    assert port.check_head()
    port.launch()
    delivered, response = 200, 200 + offset + iwq_ref.DECISION_LEAD
    snoop = home.snoop(addr, sent=response - 8)
    if offset >= 1:
        port.deliver(addr)
        home.commit(0, addr, cycle=delivered)
        answer = port.snoop(addr)
    else:
        answer = port.snoop(addr)
        port.deliver(addr)
        home.commit(0, addr, cycle=delivered)
    assert not answer.hit and answer.ahead == (offset <= 0)
    home.respond(snoop, cycle=response, hit=int(answer.hit), ahead=int(answer.ahead))
    assert addr not in home.in_progress


def test_home_grants_one_port_at_a_time():
    home = Home()
    home.grant(0, 0x99)
    home.grant(0, 0x99)
    with pytest.raises(Violation):
        home.grant(4, 0x99)


def test_snoop_waits_for_the_grant_credit():
    home = Home()
    home.grant(1, LINE)
    home.grant(2, 0x80)
    with pytest.raises(Violation, match="before the credit"):
        home.snoop(LINE, sent=10)
    home.grant_credit(stop_of(2))
    with pytest.raises(Violation, match="before the credit"):
        home.snoop(LINE, sent=11)
    home.grant_credit(stop_of(1))
    home.snoop(LINE, sent=12)


def test_grant_credits_answer_grants_in_order():
    home = Home(reset_credits=False)
    with pytest.raises(Violation, match="without a grant credit"):
        home.grant(0, LINE)
    home.grant_credit(0)
    home.grant(0, LINE)
    home.grant_credit(0)
    home.grant(4, 0x80)
    for _ in range(iwq_ref.GNT_CREDITS - 2):
        home.grant_credit(0)
    assert home.grant_in_flight(LINE) and home.grant_in_flight(0x80)
    home.grant_credit(0)
    assert not home.grant_in_flight(LINE) and home.grant_in_flight(0x80)
    home.grant_credit(0)
    assert not home.grant_in_flight(0x80)
    with pytest.raises(Violation, match="no grant to answer"):
        home.grant_credit(0)


def test_commit_keeps_ownership():
    home = Home()
    granted(home, 3, LINE)
    home.commit(3, LINE, cycle=20)
    home.commit(3, LINE, cycle=21)
    assert not home.may_grant(7, LINE)
    assert home.may_grant(3, LINE)


# ----------------------------------------------------------------------------
# Commit order
# ----------------------------------------------------------------------------


def test_order_holds_and_fails_on_a_swap():
    order = Order()
    for seq in range(3):
        order.accept(2, seq)
    order.commit(2, 2, 0)
    with pytest.raises(Violation):
        order.commit(2, 2, 2)
    with pytest.raises(Violation):
        order.commit(1, 2, 1)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("case", iwq_ref.load_cases(CASES), ids=lambda case: case["file"])
def test_case_file(case):
    iwq_ref.run_case(case)


def test_case_with_a_wrong_expectation_fails():
    case = case_named("r3_two_false_matches.json")
    wrong = dict(case, steps=[step if step[0] != "replays" else ["replays", 2] for step in case["steps"]])
    with pytest.raises(Violation):
        iwq_ref.run_case(wrong)


# ----------------------------------------------------------------------------
# Two ports writing one line
# ----------------------------------------------------------------------------


class OldRulePort(Port):
    """Former rule: a snoop marks a matching pending entry stale, and its grant is discarded."""

    def __post_init__(self) -> None:
        super().__post_init__()
        self.stale: set[int] = set()

    def snoop(self, addr: int) -> iwq_ref.Response:
        answer = super().snoop(addr)
        for index, entry in enumerate(self.entries):
            if entry.state is State.PEND and partial_tag(entry.addr) == partial_tag(addr):
                self.stale.add(index)
                answer.hit = True
        return answer

    def grant(self, index: int, gen: int) -> None:
        entry = self.entries[index]
        if index in self.stale and entry.owed and entry.gen == gen:
            self.stale.discard(index)
            entry.owed = False
            entry.state = State.LOST
            return
        super().grant(index, gen)


def test_old_rule_makes_no_progress():
    case = case_named("two_ports_one_line.json")
    fabric = iwq_ref.fabric_of(case, port_class=OldRulePort)
    fabric.run(case["bound"])
    assert fabric.cycle == case["bound"]
    assert [entry for entry in fabric.log if entry[2] == LINE] == []
    assert all(port.replays >= 20 for port in fabric.ports.values())
    with pytest.raises(Violation, match="committed"):
        iwq_ref.run_fabric_case(case, port_class=OldRulePort)


class EagerFabric(Fabric):
    """A home that snoops without waiting for the grant credit."""

    def _may_snoop(self, addr, line):
        return line.committed or self.cycle - line.since >= self.hold


def test_home_that_snoops_over_a_grant_is_caught():
    case = dict(case_named("two_ports_one_line.json"), hold=0)
    iwq_ref.run_fabric_case(case)
    with pytest.raises(Violation, match="before the credit"):
        iwq_ref.run_fabric_case(case, fabric_class=EagerFabric)


# ----------------------------------------------------------------------------
# Same line twice, and ahead
# ----------------------------------------------------------------------------


def test_commit_after_losing_the_line_is_a_stale_write():
    port, home = Port(number=0, depth=8), Home()
    for seq in range(2):
        index = port.accept(LINE, seq)
        granted(home, 0, LINE)
        port.grant(index, port.entries[index].gen)
    assert port.check_head()
    port.launch()
    port.deliver(LINE)
    home.commit(0, LINE, cycle=10)
    snoop = home.snoop(LINE, sent=11)
    answer = port.snoop(LINE)
    home.respond(snoop, cycle=19, hit=int(answer.hit), ahead=int(answer.ahead))
    assert port.state_of(1) is State.LOST

    # the second write forced into the window without its replay
    port.entries[1].state = State.OWNED
    assert port.check_head()
    port.launch()
    port.deliver(LINE)
    with pytest.raises(Violation, match="stale write"):
        home.commit(0, LINE, cycle=25)


class CommitEndsOwnership(Home):
    def commit(self, port, addr, cycle):
        super().commit(port, addr, cycle)
        self.owned.discard((port, addr))


def test_second_write_needs_ownership_kept_after_commit():
    with pytest.raises(Violation, match="stale write"):
        iwq_ref.run_case(case_named("same_line_no_snoop.json"), home=CommitEndsOwnership())


class LateDecision(Home):
    decision_lead = 0


class EarlyDecision(Home):
    decision_lead = 2 * iwq_ref.DECISION_LEAD


def test_ahead_commit_counted_from_the_decision():
    with pytest.raises(Violation, match="complete is False"):
        iwq_ref.run_case(case_named("ahead_commit_before_response.json"), home=LateDecision())


def test_first_write_does_not_complete_the_snoop():
    with pytest.raises(Violation, match="complete is True"):
        iwq_ref.run_case(case_named("ahead_second_of_two_writes.json"), home=EarlyDecision())


# ----------------------------------------------------------------------------
# False partial-tag matches
# ----------------------------------------------------------------------------

TAG_LINES = [0x1_0A40 + k * 0x10_0000 for k in range(6)]
TAG_SNOOPS = [0x7_0A40 + k * 0x100_0000 for k in range(3)]
GRANT_DELAYS = [5, 1, 6, 2, 7, 3, 8, 4, 0]


class OldestWatch:
    """Records every snoop that takes the oldest line outside the window by a false match."""

    def __post_init__(self) -> None:
        super().__post_init__()
        self.oldest_taken: list[tuple[int, int]] = []

    def snoop(self, addr: int) -> iwq_ref.Response:
        oldest = self._next_unwindowed()
        owned = oldest is not None and self.entries[oldest].state is State.OWNED
        answer = super().snoop(addr)
        if owned and self.entries[oldest].state is State.LOST and self.entries[oldest].addr != addr:
            self.oldest_taken.append((oldest, addr))
        return answer


class WatchedPort(OldestWatch, Port):
    pass


class AnyOwnedPort(Port):
    """Rule before the repair: every owned entry is taken by partial tag."""

    def snoop(self, addr: int) -> iwq_ref.Response:
        hit = False
        for entry in self.entries:
            if entry.state is State.OWNED and partial_tag(entry.addr) == partial_tag(addr):
                entry.state = State.LOST
                hit = True
        return iwq_ref.Response(hit=hit, ahead=addr in self.window)


class WatchedAnyOwnedPort(OldestWatch, AnyOwnedPort):
    pass


class TagSnoopFabric(Fabric):
    """A home that snoops other lines of the port's partial tag every `period` cycles.

    Each grant is delayed by the next value of `delays`, so that grants reach
    the entries out of order and owned lines wait behind a pending one.
    """

    def __init__(self, writes, period, delays, **options):
        super().__init__(writes, **options)
        self.period = period
        self.delays = delays
        self.grants_sent = 0
        self.snoops_sent = 0

    def _at(self, cycle, kind, *args):
        if kind == "grant":
            cycle += self.delays[self.grants_sent % len(self.delays)]
            self.grants_sent += 1
        super()._at(cycle, kind, *args)

    def step(self):
        if self.cycle % self.period == 0:
            addr = TAG_SNOOPS[self.snoops_sent % len(TAG_SNOOPS)]
            line = self.lines.setdefault(addr, iwq_ref.Directory())
            if line.snoop is None:
                line.snoop = self.home.snoop(addr, sent=self.cycle)
                self._at(self.cycle + iwq_ref.DECISION_LEAD, "decide", addr)
                self.snoops_sent += 1
        super().step()


def tag_snoop_run(port_class, period, delays, bound=200):
    fabric = TagSnoopFabric({0: TAG_LINES}, period, delays, depth=8, port_class=port_class)
    fabric.run(bound)
    return fabric, fabric.ports[0]


@pytest.mark.parametrize("period", [4, 7, 8])
def test_false_matches_never_take_the_oldest_line(period):
    fabric, port = tag_snoop_run(WatchedPort, period, GRANT_DELAYS)
    assert fabric.done() and fabric.committed == {0: len(TAG_LINES)}
    assert [addr for _, _, addr in fabric.log] == TAG_LINES
    assert port.oldest_taken == []
    assert port.replays > 0


@pytest.mark.parametrize("period", [4, 8])
def test_false_matches_on_the_oldest_line_stall_the_port(period):
    fabric, port = tag_snoop_run(WatchedPort, period, [0])
    assert fabric.committed == {0: len(TAG_LINES)} and port.replays == 0
    fabric, port = tag_snoop_run(WatchedAnyOwnedPort, period, [0])
    assert fabric.committed[0] < len(TAG_LINES) and port.replays > 20
    _, port = tag_snoop_run(WatchedAnyOwnedPort, period, GRANT_DELAYS)
    assert port.oldest_taken
