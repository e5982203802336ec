# ============================================================================
# iwq_ref.py    Transaction-level reference model of Helvite-IWQ
# ============================================================================

from __future__ import annotations

import json
from dataclasses import dataclass, field
from enum import Enum
from pathlib import Path

# ----------------------------------------------------------------------------
# Sizes of the interface
# ----------------------------------------------------------------------------

PORTS = 8
STOPS = 4
DEPTH = 128
WINDOW = 8
PTAG_MASK = 0xFFF
DECISION_LEAD = 4


class Violation(Exception):
    """A rule of the interface broken by the block or by a trace."""


class State(Enum):
    FREE = "FREE"
    PEND = "PEND"
    OWNED = "OWNED"
    STALE = "STALE"
    LOST = "LOST"
    WINDOW = "WINDOW"


def partial_tag(addr: int) -> int:
    return addr & PTAG_MASK


def stop_of(port: int) -> int:
    return port % STOPS


# ----------------------------------------------------------------------------
# Port queue
# ----------------------------------------------------------------------------


@dataclass
class Entry:
    state: State = State.FREE
    gen: int = 0
    addr: int = 0
    seq: int = -1
    owed: bool = False


@dataclass
class Response:
    hit: bool
    ahead: bool


@dataclass
class Port:
    """One root port's queue, entry states and launch window (uarch 4.2)."""

    number: int
    depth: int = DEPTH
    entries: list[Entry] = field(default_factory=list)
    head: int = 0
    tail: int = 0
    held: int = 0
    window: list[int] = field(default_factory=list)
    requests: list[tuple[int, int, int]] = field(default_factory=list)
    replays: int = 0

    def __post_init__(self) -> None:
        self.entries = [Entry() for _ in range(self.depth)]

    # ingress

    def can_accept(self) -> bool:
        return self.held < self.depth

    def accept(self, addr: int, seq: int) -> int:
        if not self.can_accept():
            raise Violation(f"port {self.number} took a line with {self.depth} lines held")
        index = self.tail
        entry = self.entries[index]
        if entry.state is not State.FREE:
            raise Violation(f"port {self.number} entry {index} allocated while {entry.state.value}")
        entry.state = State.PEND
        entry.gen ^= 1
        entry.addr = addr
        entry.seq = seq
        self._request(index)
        self.tail = (self.tail + 1) % self.depth
        self.held += 1
        return index

    def _request(self, index: int) -> None:
        entry = self.entries[index]
        if entry.owed:
            raise Violation(f"port {self.number} entry {index} requested while a grant is owed")
        entry.owed = True
        self.requests.append((index, entry.gen, entry.addr))

    # grants, snoops and replays

    def grant(self, index: int, gen: int) -> None:
        entry = self.entries[index]
        if not entry.owed or entry.gen != gen:
            return
        entry.owed = False
        if entry.state is State.PEND:
            entry.state = State.OWNED
        elif entry.state is State.STALE:
            entry.state = State.LOST

    def snoop(self, addr: int) -> Response:
        """Decision edge: partial-tag takes, then the window by full address."""
        hit = False
        for entry in self.entries:
            if partial_tag(entry.addr) != partial_tag(addr):
                continue
            if entry.state is State.PEND:
                entry.state = State.STALE
                hit = True
            elif entry.state is State.OWNED:
                entry.state = State.LOST
                hit = True
        return Response(hit=hit, ahead=addr in self.window)

    def grant_and_snoop(self, index: int, gen: int, addr: int) -> Response:
        """A grant and a snoop at one edge are taken in that order."""
        self.grant(index, gen)
        return self.snoop(addr)

    def replay(self) -> int | None:
        """The LOST entry nearest the head goes back to PEND with a new request."""
        for offset in range(self.held):
            index = (self.head + offset) % self.depth
            entry = self.entries[index]
            if entry.state is State.LOST:
                entry.state = State.PEND
                entry.gen ^= 1
                self._request(index)
                self.replays += 1
                return index
        return None

    # commit

    def _next_unwindowed(self) -> int | None:
        for offset in range(self.held):
            index = (self.head + offset) % self.depth
            if self.entries[index].state is not State.WINDOW:
                return index
        return None

    def check_head(self) -> bool:
        """The oldest entry not yet in the window enters it if it may."""
        index = self._next_unwindowed()
        if index is None:
            return False
        entry = self.entries[index]
        if entry.state is not State.OWNED or len(self.window) >= WINDOW or entry.addr in self.window:
            return False
        entry.state = State.WINDOW
        self.window.append(entry.addr)
        return True

    def launch(self) -> Entry:
        """The oldest window line leaves; its entry is freed and the head advances."""
        entry = self.entries[self.head]
        if entry.state is not State.WINDOW:
            raise Violation(f"port {self.number} launched entry {self.head} in state {entry.state.value}")
        if entry.owed:
            raise Violation(f"port {self.number} freed entry {self.head} with a grant owed")
        launched = Entry(state=State.WINDOW, gen=entry.gen, addr=entry.addr, seq=entry.seq)
        entry.state = State.FREE
        self.head = (self.head + 1) % self.depth
        self.held -= 1
        return launched

    def deliver(self, addr: int) -> None:
        """The launched line reaches the stop's output register."""
        self.window.remove(addr)

    def state_of(self, index: int) -> State:
        return self.entries[index].state


# ----------------------------------------------------------------------------
# Home's rules (interface 5.5)
# ----------------------------------------------------------------------------


@dataclass
class Snoop:
    addr: int
    sent: int
    response: int | None = None
    hit: int = 0
    ahead: int = 0
    ahead_pending: int = 0
    deferred: list[tuple[int, int]] = field(default_factory=list)

    @property
    def decision(self) -> int:
        assert self.response is not None
        return self.response - DECISION_LEAD


class Home:
    """Ownership as the home sees it, and the stale-write check on commits.

    A commit delivered before the decision cycle R - 4 was ordered before the
    snoop; with ahead set, the port's next commit of the line delivered in
    cycle R - 4 or later completes the snoop.
    """

    def __init__(self) -> None:
        self.owned: set[tuple[int, int]] = set()
        self.in_progress: dict[int, Snoop] = {}

    def may_grant(self, port: int, addr: int) -> bool:
        others = any(owner != port and line == addr for owner, line in self.owned)
        return addr not in self.in_progress and not others

    def grant(self, port: int, addr: int) -> None:
        if not self.may_grant(port, addr):
            raise Violation(f"home granted {addr:#x} to port {port} while another port or a snoop holds it")
        self.owned.add((port, addr))

    def snoop(self, addr: int, sent: int) -> Snoop:
        if addr in self.in_progress:
            raise Violation(f"home sent a second snoop of {addr:#x}")
        snoop = Snoop(addr=addr, sent=sent)
        self.in_progress[addr] = snoop
        return snoop

    def respond(self, snoop: Snoop, cycle: int, hit: int, ahead: int) -> None:
        snoop.response, snoop.hit, snoop.ahead = cycle, hit, ahead
        pending = ahead
        for port, delivered in snoop.deferred:
            if delivered < snoop.decision:
                if (port, snoop.addr) not in self.owned:
                    raise Violation(f"stale write: port {port} delivered {snoop.addr:#x} without owning it")
            elif pending >> port & 1:
                pending &= ~(1 << port)
            else:
                raise Violation(f"stale write: port {port} delivered {snoop.addr:#x} in cycle {delivered}, "
                                f"at or after decision {snoop.decision}, without ahead")
        for port in range(PORTS):
            if ahead >> port & 1 and (port, snoop.addr) not in self.owned:
                raise Violation(f"port {port} answered ahead for {snoop.addr:#x}, a line it does not own")
        self.owned = {(port, line) for port, line in self.owned if line != snoop.addr}
        snoop.ahead_pending = pending
        snoop.deferred.clear()
        if pending == 0:
            del self.in_progress[snoop.addr]

    def commit(self, port: int, addr: int, cycle: int) -> None:
        snoop = self.in_progress.get(addr)
        if snoop is not None and snoop.response is None:
            snoop.deferred.append((port, cycle))
        elif snoop is not None and snoop.ahead_pending >> port & 1:
            snoop.ahead_pending &= ~(1 << port)
            if snoop.ahead_pending == 0:
                del self.in_progress[addr]
        elif (port, addr) not in self.owned:
            raise Violation(f"stale write: port {port} delivered {addr:#x}, which it does not own")


# ----------------------------------------------------------------------------
# Commit order
# ----------------------------------------------------------------------------


class Order:
    """Lines of one port are delivered in the order the port took them."""

    def __init__(self) -> None:
        self.expected: dict[int, list[int]] = {port: [] for port in range(PORTS)}

    def accept(self, port: int, seq: int) -> None:
        self.expected[port].append(seq)

    def commit(self, stop: int, port: int, seq: int) -> None:
        if stop_of(port) != stop:
            raise Violation(f"stop {stop} delivered a line of port {port}")
        if not self.expected[port]:
            raise Violation(f"port {port} delivered seq {seq} with no line held")
        if self.expected[port][0] != seq:
            raise Violation(f"port {port} delivered seq {seq}, expected seq {self.expected[port][0]}")
        self.expected[port].pop(0)

    def reset(self) -> None:
        for queue in self.expected.values():
            queue.clear()


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def run_case(case: dict) -> list[Response]:
    """Replays a case's steps on one port and checks its expected answers.

    Steps: ["accept", addr], ["grant", index], ["snoop", addr, hit, ahead],
    ["grant_snoop", index, addr, hit, ahead], ["replay", index or null],
    ["check_head", entered], ["launch", addr], ["deliver", addr],
    ["state", index, name], ["replays", count].
    """
    port = Port(number=case.get("port", 0), depth=case.get("depth", DEPTH))
    answers = []
    seq = 0
    for step in case["steps"]:
        kind, args = step[0], step[1:]
        if kind == "accept":
            port.accept(int(args[0], 0), seq)
            seq += 1
        elif kind == "grant":
            index = args[0]
            port.grant(index, port.entries[index].gen)
        elif kind in ("snoop", "grant_snoop"):
            if kind == "snoop":
                addr, hit, ahead = int(args[0], 0), args[1], args[2]
                answer = port.snoop(addr)
            else:
                index, addr, hit, ahead = args[0], int(args[1], 0), args[2], args[3]
                answer = port.grant_and_snoop(index, port.entries[index].gen, addr)
            answers.append(answer)
            if (answer.hit, answer.ahead) != (bool(hit), bool(ahead)):
                raise Violation(f"{case['name']}: snoop of {addr:#x} gave hit {answer.hit} ahead {answer.ahead}, "
                                f"expected hit {bool(hit)} ahead {bool(ahead)}")
        elif kind == "replay":
            if port.replay() != args[0]:
                raise Violation(f"{case['name']}: replay did not choose entry {args[0]}")
        elif kind == "check_head":
            if port.check_head() != bool(args[0]):
                raise Violation(f"{case['name']}: head check expected {bool(args[0])}")
        elif kind == "launch":
            launched = port.launch()
            if launched.addr != int(args[0], 0):
                raise Violation(f"{case['name']}: launched {launched.addr:#x}, expected {args[0]}")
        elif kind == "deliver":
            port.deliver(int(args[0], 0))
        elif kind == "state":
            if port.state_of(args[0]).value != args[1]:
                raise Violation(f"{case['name']}: entry {args[0]} is {port.state_of(args[0]).value}, expected {args[1]}")
        elif kind == "replays":
            if port.replays != args[0]:
                raise Violation(f"{case['name']}: {port.replays} replays, expected {args[0]}")
        else:
            raise Violation(f"{case['name']}: unknown step {kind}")
    return answers


def load_cases(folder: Path) -> list[dict]:
    return [json.loads(path.read_text()) | {"file": path.name} for path in sorted(folder.glob("*.json"))]
