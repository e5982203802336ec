# ============================================================================
# iwq_ref.py    Transaction-level reference model of Helvite-IWQ
# ============================================================================

from __future__ import annotations

import json
from collections import deque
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
GNT_CREDITS = 4


class Violation(Exception):
    """A rule of the interface broken by the block or by a trace."""


class State(Enum):
    FREE = "FREE"
    PEND = "PEND"
    OWNED = "OWNED"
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
        if entry.state is not State.PEND:
            raise Violation(f"port {self.number} entry {index} owed a grant while {entry.state.value}")
        entry.owed = False
        entry.state = State.OWNED

    def snoop(self, addr: int) -> Response:
        """Decision edge: owned lines taken by partial tag, the window by full address.

        The oldest line outside the window is held in the commit engine's
        record register, and only a snoop of its full address takes it.
        """
        oldest = self._next_unwindowed()
        hit = False
        for index, entry in enumerate(self.entries):
            if entry.state is not State.OWNED or partial_tag(entry.addr) != partial_tag(addr):
                continue
            if index == oldest and entry.addr != addr:
                continue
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
    decision: int | None = None
    hit: int = 0
    ahead: int = 0
    ahead_pending: int = 0
    deferred: list[tuple[int, int]] = field(default_factory=list)


class Home:
    """Ownership as the home sees it, its grant credits and the stale-write check.

    A commit delivered before the decision cycle R - 4 was ordered before the
    snoop; with ahead set, the port's next commit of the line delivered in
    cycle R - 4 or later completes the snoop. A commit does not end
    ownership. The (GNT_CREDITS + n)-th grant credit of a stop answers its
    n-th grant, and no snoop of a line is sent while a grant of it is
    unanswered.
    """

    decision_lead = DECISION_LEAD

    def __init__(self, reset_credits: bool = True) -> None:
        self.owned: set[tuple[int, int]] = set()
        self.in_progress: dict[int, Snoop] = {}
        self.pulses = [0] * STOPS
        self.granted = [0] * STOPS
        self.unanswered: list[deque[tuple[int, int]]] = [deque() for _ in range(STOPS)]
        if reset_credits:
            for stop in range(STOPS):
                for _ in range(GNT_CREDITS):
                    self.grant_credit(stop)

    # grants and grant credits

    def grant_credit(self, stop: int) -> None:
        self.pulses[stop] += 1
        if self.pulses[stop] <= GNT_CREDITS:
            return
        if not self.unanswered[stop]:
            raise Violation(f"stop {stop} returned grant credit {self.pulses[stop]} with no grant to answer")
        self.unanswered[stop].popleft()

    def grant_in_flight(self, addr: int) -> bool:
        return any(line == addr for queue in self.unanswered for _, line in queue)

    def may_grant(self, port: int, addr: int) -> bool:
        stop = stop_of(port)
        others = any(owner != port and line == addr for owner, line in self.owned)
        return self.pulses[stop] > self.granted[stop] and addr not in self.in_progress and not others

    def grant(self, port: int, addr: int) -> None:
        stop = stop_of(port)
        if self.pulses[stop] <= self.granted[stop]:
            raise Violation(f"home granted {addr:#x} on stop {stop} without a grant credit")
        if not self.may_grant(port, addr):
            raise Violation(f"home granted {addr:#x} to port {port} while another port or a snoop holds it")
        self.granted[stop] += 1
        self.unanswered[stop].append((port, addr))
        self.owned.add((port, addr))

    # snoops and commits

    def snoop(self, addr: int, sent: int) -> Snoop:
        if addr in self.in_progress:
            raise Violation(f"home sent a second snoop of {addr:#x}")
        if self.grant_in_flight(addr):
            raise Violation(f"home snooped {addr:#x} before the credit that answers its grant of {addr:#x}")
        snoop = Snoop(addr=addr, sent=sent)
        self.in_progress[addr] = snoop
        return snoop

    def respond(self, snoop: Snoop, cycle: int, hit: int, ahead: int) -> None:
        snoop.response, snoop.hit, snoop.ahead = cycle, hit, ahead
        snoop.decision = cycle - self.decision_lead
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
# Coherent fabric
# ----------------------------------------------------------------------------

REQUEST_LATENCY = 4
GRANT_LATENCY = 4
LAUNCH_LATENCY = 4
HOLD = 32


@dataclass
class Directory:
    owner: int | None = None
    since: int = 0
    committed: bool = False
    queue: deque[tuple[int, int, int]] = field(default_factory=deque)
    snoop: Snoop | None = None


class Fabric:
    """Ports around a coherent home, one step a cycle, checked by Home and Order.

    The home serves the requests of each line in arrival order. It grants a
    line that nobody owns, or that the requester owns. Another port's request
    waits until the owner has committed a line of it or `hold` cycles have
    passed since the grant, and until no grant of the line is in flight.
    The home then snoops the line and grants once the snoop has completed.
    """

    def __init__(self, writes: dict[int, list[int]], start: dict[int, int] | None = None,
                 launch_from: dict[int, int] | None = None, hold: int = HOLD, depth: int = 4,
                 port_class: type[Port] = Port) -> None:
        self.ports = {number: port_class(number=number, depth=depth) for number in writes}
        self.writes = {number: deque(addrs) for number, addrs in writes.items()}
        self.start = start or {}
        self.launch_from = launch_from or {}
        self.hold = hold
        self.home = Home()
        self.order = Order()
        self.lines: dict[int, Directory] = {}
        self.due: dict[int, list[tuple[str, tuple]]] = {}
        self.cycle = 0
        self.accepted = {number: 0 for number in writes}
        self.committed = {number: 0 for number in writes}
        self.launching = {number: 0 for number in writes}
        self.log: list[tuple[int, int, int]] = []

    def _at(self, cycle: int, kind: str, *args) -> None:
        self.due.setdefault(cycle, []).append((kind, args))

    def done(self) -> bool:
        return all(not self.writes[number] and port.held == 0 and not port.window
                   for number, port in self.ports.items())

    def run(self, bound: int) -> dict[int, int]:
        while self.cycle < bound and not self.done():
            self.step()
        return dict(self.committed)

    # one cycle

    def step(self) -> None:
        events = self.due.pop(self.cycle, [])
        for kind in ("grant", "decide", "deliver", "respond", "credit", "request"):
            for event, args in events:
                if event == kind:
                    getattr(self, "_" + kind)(*args)
        for addr, line in self.lines.items():
            self._serve(addr, line)
        for port in self.ports.values():
            self._port(port)
        self.cycle += 1

    # events

    def _grant(self, number: int, index: int, gen: int) -> None:
        self.ports[number].grant(index, gen)
        self._credit(stop_of(number))

    def _decide(self, addr: int) -> None:
        hit = ahead = 0
        for number, port in self.ports.items():
            answer = port.snoop(addr)
            hit |= answer.hit << number
            ahead |= answer.ahead << number
        self._at(self.cycle + DECISION_LEAD, "respond", addr, hit, ahead)

    def _deliver(self, number: int, addr: int, seq: int) -> None:
        self.ports[number].deliver(addr)
        self.launching[number] -= 1
        self.home.commit(number, addr, self.cycle)
        self.order.commit(stop_of(number), number, seq)
        self.committed[number] += 1
        self.log.append((self.cycle, number, addr))
        line = self.lines[addr]
        if line.owner == number:
            line.committed = True

    def _respond(self, addr: int, hit: int, ahead: int) -> None:
        self.home.respond(self.lines[addr].snoop, cycle=self.cycle, hit=hit, ahead=ahead)

    def _credit(self, stop: int) -> None:
        self.home.grant_credit(stop)

    def _request(self, number: int, index: int, gen: int, addr: int) -> None:
        self.lines.setdefault(addr, Directory()).queue.append((number, index, gen))

    # home

    def _may_snoop(self, addr: int, line: Directory) -> bool:
        held = line.committed or self.cycle - line.since >= self.hold
        return held and not self.home.grant_in_flight(addr)

    def _serve(self, addr: int, line: Directory) -> None:
        if line.snoop is not None:
            if addr in self.home.in_progress:
                return
            line.snoop = None
            line.owner = None
        if not line.queue:
            return
        number, index, gen = line.queue[0]
        if line.owner in (None, number):
            if self.home.may_grant(number, addr):
                line.queue.popleft()
                self.home.grant(number, addr)
                if line.owner is None:
                    line.owner, line.since, line.committed = number, self.cycle, False
                self._at(self.cycle + GRANT_LATENCY, "grant", number, index, gen)
        elif self._may_snoop(addr, line):
            line.snoop = self.home.snoop(addr, sent=self.cycle)
            self._at(self.cycle + DECISION_LEAD, "decide", addr)

    # ports

    def _port(self, port: Port) -> None:
        number = port.number
        port.replay()
        port.check_head()
        if self.cycle >= self.launch_from.get(number, 0) and len(port.window) > self.launching[number]:
            launched = port.launch()
            self.launching[number] += 1
            self._at(self.cycle + LAUNCH_LATENCY, "deliver", number, launched.addr, launched.seq)
        if self.writes[number] and self.cycle >= self.start.get(number, 0) and port.can_accept():
            seq = self.accepted[number]
            self.accepted[number] += 1
            port.accept(self.writes[number].popleft(), seq)
            self.order.accept(number, seq)
        for index, gen, addr in port.requests:
            self._at(self.cycle + REQUEST_LATENCY, "request", number, index, gen, addr)
        port.requests.clear()


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def run_case(case: dict, home: Home | None = None) -> list[Response]:
    """Replays a case's steps on one port and checks its expected answers.

    Steps: ["accept", addr], ["grant", index], ["snoop", addr, hit, ahead],
    ["grant_snoop", index, addr, hit, ahead], ["replay", index or null],
    ["check_head", entered], ["launch", addr], ["deliver", addr],
    ["state", index, name], ["replays", count]. Each step is one cycle.
    With "home" set, a Home checks every grant, snoop and commit, and a
    snoop is answered by ["respond", addr]. ["snoop_sent", addr] sends a
    snoop ahead of its decision, and ["complete", addr, done] checks whether
    the snoop has completed. A case with "writes" runs on a Fabric instead.
    """
    if "writes" in case:
        run_fabric_case(case)
        return []
    if home is None and case.get("home"):
        home = Home()
    name = case["name"]
    port = Port(number=case.get("port", 0), depth=case.get("depth", DEPTH))
    bit = 1 << port.number
    sent: dict[int, Snoop] = {}
    decided: dict[int, tuple[Snoop, int, Response]] = {}
    answers = []
    seq = 0
    clock = 0
    for step in case["steps"]:
        clock += 1
        kind, args = step[0], step[1:]
        if kind in ("snoop_sent", "respond", "complete") and home is None:
            raise Violation(f"{name}: step {kind} needs the home")
        if kind == "accept":
            port.accept(int(args[0], 0), seq)
            seq += 1
        elif kind in ("grant", "grant_snoop"):
            index = args[0]
            if home is not None:
                home.grant(port.number, port.entries[index].addr)
            port.grant(index, port.entries[index].gen)
            if home is not None:
                home.grant_credit(stop_of(port.number))
        elif kind == "snoop_sent":
            addr = int(args[0], 0)
            sent[addr] = home.snoop(addr, sent=clock)
        elif kind == "respond":
            snoop, decision, answer = decided.pop(int(args[0], 0))
            clock = max(clock, decision + DECISION_LEAD)
            home.respond(snoop, cycle=decision + DECISION_LEAD,
                         hit=bit if answer.hit else 0, ahead=bit if answer.ahead else 0)
        elif kind == "complete":
            addr = int(args[0], 0)
            if (addr not in home.in_progress) != bool(args[1]):
                raise Violation(f"{name}: snoop of {addr:#x} complete is {addr not in home.in_progress}, "
                                f"expected {bool(args[1])}")
        elif kind == "replay":
            if port.replay() != args[0]:
                raise Violation(f"{name}: replay did not choose entry {args[0]}")
        elif kind == "check_head":
            if port.check_head() != bool(args[0]):
                raise Violation(f"{name}: head check expected {bool(args[0])}")
        elif kind == "launch":
            launched = port.launch()
            if launched.addr != int(args[0], 0):
                raise Violation(f"{name}: launched {launched.addr:#x}, expected {args[0]}")
        elif kind == "deliver":
            addr = int(args[0], 0)
            port.deliver(addr)
            if home is not None:
                home.commit(port.number, addr, clock)
        elif kind == "state":
            if port.state_of(args[0]).value != args[1]:
                raise Violation(f"{name}: entry {args[0]} is {port.state_of(args[0]).value}, expected {args[1]}")
        elif kind == "replays":
            if port.replays != args[0]:
                raise Violation(f"{name}: {port.replays} replays, expected {args[0]}")
        elif kind != "snoop":
            raise Violation(f"{name}: unknown step {kind}")

        # snoop decision, after the grant of a grant_snoop step
        if kind in ("snoop", "grant_snoop"):
            addr, hit, ahead = int(args[-3], 0), args[-2], args[-1]
            if home is not None:
                snoop = sent.pop(addr, None) or home.snoop(addr, sent=clock - DECISION_LEAD)
            answer = port.snoop(addr)
            answers.append(answer)
            if (answer.hit, answer.ahead) != (bool(hit), bool(ahead)):
                raise Violation(f"{name}: snoop of {addr:#x} gave hit {answer.hit} ahead {answer.ahead}, "
                                f"expected hit {bool(hit)} ahead {bool(ahead)}")
            if home is not None:
                decided[addr] = (snoop, clock, answer)
    if decided or sent:
        raise Violation(f"{name}: snoops of {[hex(addr) for addr in {**sent, **decided}]} left unanswered")
    return answers


def fabric_of(case: dict, fabric_class: type[Fabric] = Fabric, **options) -> Fabric:
    writes = {int(number): [int(addr, 0) for addr in addrs] for number, addrs in case["writes"].items()}
    return fabric_class(writes,
                        start={int(number): cycle for number, cycle in case.get("start", {}).items()},
                        launch_from={int(number): cycle for number, cycle in case.get("launch_from", {}).items()},
                        hold=case.get("hold", HOLD), depth=case.get("depth", 4), **options)


def run_fabric_case(case: dict, **options) -> Fabric:
    """Runs the case's writes to the bound and checks the lines each port committed."""
    fabric = fabric_of(case, **options)
    committed = fabric.run(case["bound"])
    expected = {int(number): count for number, count in case["commits"].items()}
    if committed != expected:
        raise Violation(f"{case['name']}: committed {committed} by cycle {fabric.cycle}, expected {expected}")
    return fabric


def load_cases(folder: Path) -> list[dict]:
    return [json.loads(path.read_text()) | {"file": path.name} for path in sorted(folder.glob("*.json"))]
