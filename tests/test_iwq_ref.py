# ============================================================================
# test_iwq_ref.py    Checks of the reference model on the review cases
# ============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import iwq_ref  # noqa: E402
from iwq_ref import Home, Order, Port, State, Violation  # noqa: E402

CASES = ROOT / "tests" / "cases"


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
    home.grant(0, 0x40)
    snoop = home.snoop(0x40, sent=100)
    home.commit(0, 0x40, cycle=103)
    home.respond(snoop, cycle=108, hit=0, ahead=0)
    assert 0x40 not in home.in_progress


def test_commit_at_decision_needs_ahead():
    home = Home()
    home.grant(0, 0x40)
    snoop = home.snoop(0x40, sent=100)
    home.commit(0, 0x40, cycle=104)
    home.respond(snoop, cycle=108, hit=0, ahead=1)
    assert 0x40 not in home.in_progress


def test_stale_write_is_caught():
    home = Home()
    home.grant(0, 0x40)
    snoop = home.snoop(0x40, sent=100)
    home.commit(0, 0x40, cycle=104)
    with pytest.raises(Violation, match="stale write"):
        home.respond(snoop, cycle=108, hit=0, ahead=0)


def test_ahead_waits_for_the_commit():
    home = Home()
    home.grant(5, 0x80)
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
    home.grant(0, addr)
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
    case = iwq_ref.load_cases(CASES)[0]
    wrong = dict(case, steps=[step if step[0] != "replays" else ["replays", 2] for step in case["steps"]])
    with pytest.raises(Violation):
        iwq_ref.run_case(wrong)
