# Event sequence and link outages

from .constants import COLUMNS, EVENT_BCS, EVENT_NUMBER_MODULUS, LINK_ROWS, LINKS

FIRST_EVENT_NUMBER_COLUMNS = 7
OUTAGE_BLOCKS = range(2, 14)


def event_sequence(first_bunch, first_event, count, orbit_length):
    return [
        ((first_bunch + EVENT_BCS * i) % orbit_length, (first_event + i) % EVENT_NUMBER_MODULUS)
        for i in range(count)
    ]


def send_count(bunch, column, orbit_length):
    return (bunch + column) % orbit_length


def source_counts(first_count, bcs, orbit_length, change_bc=None, new_length=None):
    # The machine's count wraps at its orbit length, which becomes new_length at the orbit start
    # in stimulus BC change_bc
    counts = []
    count, length = first_count % orbit_length, orbit_length
    for bc in range(bcs):
        if bc == change_bc:
            if count != 0:
                raise ValueError(f"stimulus BC {bc} has source count {count}, not an orbit start")
            length = new_length
        counts.append(count)
        count = (count + 1) % length
    return counts


def link_outage(event, block):
    # A failure clears lock and the receiver restarts at the frame step (64 BCs), which
    # ends inside event + 1 for blocks 2 to 13. The clean event from a start-of-event block
    # is then event + 2, so columns are good again from event + 3, which the core must read
    # whole before it processes event + 4 normally. Earlier or later blocks depend on how
    # many BCs the receiver takes to detect the failure, so they are refused.
    if block not in OUTAGE_BLOCKS:
        raise ValueError(f"block {block} is outside the modelled range 2 to 13")
    first = 4 * block
    return {
        event: dict(zeroed_from=first, bad_from=first),
        event + 1: dict(zeroed_from=0, bad_from=0),
        event + 2: dict(zeroed_from=0, bad_from=0),
        event + 3: dict(zeroed_from=0, bad_from=None),
    }


def link_states(errors, event_count):
    states = [[dict(zeroed_from=None, bad_from=None) for _ in range(LINKS)] for _ in range(event_count)]
    for error in errors:
        outage = link_outage(error["event"], error["column"] // 4)
        for event, state in outage.items():
            if event >= event_count:
                continue
            current = states[event][error["link"]]
            if current["zeroed_from"] is not None:
                raise ValueError(f"errors on link {error['link']} overlap in event {event}")
            states[event][error["link"]] = state
    return states


def zero_links(towers, states):
    grid = [list(row) for row in towers]
    for link, state in enumerate(states):
        if state["zeroed_from"] is None:
            continue
        for row in range(LINK_ROWS * link, LINK_ROWS * (link + 1)):
            for column in range(state["zeroed_from"], COLUMNS):
                grid[row][column] = 0
    return grid


def link_error_flags(states):
    return sum(1 << link for link, state in enumerate(states) if state["zeroed_from"] is not None)


def record_event_number(states, link_event_numbers, previous):
    for link, state in enumerate(states):
        if state["bad_from"] is None or state["bad_from"] >= FIRST_EVENT_NUMBER_COLUMNS:
            return link_event_numbers[link]
    return (previous + 1) % EVENT_NUMBER_MODULUS
