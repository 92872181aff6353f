# ============================================================================
# cycles.py : cycle estimate of one coded CTU
# ============================================================================

CTU_PIXELS      = 4096
BEAT_CYCLES     = 4
HEAD_LATENCY    = 3
EXTEND_INTERVAL = 3
RESULT_LATENCY  = 6


class Job:
    def __init__(self, record, start, compare_pixels):
        self.position = record.position
        self.start = start
        self.head_time = max(start, record.position + HEAD_LATENCY)
        count = len(record.lengths)
        self.available = [None] * count
        if count:
            self.available[0] = self.head_time
        self.walks_left = max(0, count - 1 + int(record.walk_ended))
        self.walked = 0

        self.remaining = []
        for length in record.lengths:
            self.remaining.append(issue_count(length, record.position, compare_pixels))
        self.next_issue = list(self.available)
        self.last_issue = None
        self.last_walk = None

    def busy(self):
        return self.walks_left > 0 or any(self.remaining)

    def done_time(self):
        done = self.head_time + 1
        if self.last_issue is not None:
            done = max(done, self.last_issue + RESULT_LATENCY)
        if self.last_walk is not None:
            done = max(done, self.last_walk + 1)
        return done

    def try_walk(self, cycle):
        if self.walks_left == 0:
            return False
        ready = self.available[self.walked]
        if ready is None or ready > cycle:
            return False
        self.walked += 1
        self.walks_left -= 1
        self.last_walk = cycle
        if self.walked < len(self.available):
            self.available[self.walked] = cycle + 1
            self.next_issue[self.walked] = cycle + 1
        return True

    def try_issue(self, cycle):
        for k, remaining in enumerate(self.remaining):
            ready = self.next_issue[k]
            if remaining and ready is not None and ready <= cycle:
                self.remaining[k] -= 1
                self.next_issue[k] = cycle + EXTEND_INTERVAL
                self.last_issue = cycle
                return True
        return False

    def next_event(self):
        times = []
        if self.walks_left and self.available[self.walked] is not None:
            times.append(self.available[self.walked])
        for k, remaining in enumerate(self.remaining):
            if remaining and self.next_issue[k] is not None:
                times.append(self.next_issue[k])
        return min(times) if times else None


def issue_count(length, position, compare_pixels):
    """Compare issues of one candidate, zero for a candidate skipped by tag."""
    if length is None:
        return 0
    if position + length == CTU_PIXELS:
        return max(1, -(-length // compare_pixels))
    return length // compare_pixels + 1


def plan_jobs(decisions):
    """Pair every decision with its own search and its lookahead search.

    The lookahead runs at p + 1 beside the search at p. It serves as the lazy
    search, or as the next search when pixel p is coded alone. A lookahead
    that serves neither is cancelled and is not charged.
    """
    plan = []
    for i, decision in enumerate(decisions):
        following = decisions[i + 1] if i + 1 < len(decisions) else None
        lookahead = decision.lazy
        serves_next = False
        if lookahead is None and following is not None:
            if following.position == decision.position + 1:
                lookahead = following.search
                serves_next = True
        elif lookahead is not None and following is not None:
            if following.position == decision.position + 1:
                serves_next = lookahead.depth == following.search.depth
        plan.append((decision.search, lookahead, decision.lazy is not None, serves_next))
    return plan


def estimate_cycles(result, compare_pixels=8):
    """Cycles from the first source beat of a CTU to its last decision."""
    plan = plan_jobs(result.decisions)
    active = []
    carried = None
    resolved_at = 0
    cycle = 0

    for search, lookahead, lazy_used, serves_next in plan:
        start = resolved_at
        first = carried if carried is not None else Job(search, start, compare_pixels)
        if first is not carried:
            active.append(first)
        second = None
        if lookahead is not None:
            second = Job(lookahead, start, compare_pixels)
            active.append(second)

        waits = [first] + ([second] if lazy_used else [])
        while any(job.busy() for job in waits):
            progress = step(active, cycle)
            if not progress:
                upcoming = [t for t in (job.next_event() for job in active) if t is not None]
                cycle = max(cycle + 1, min(upcoming))
            else:
                cycle += 1
            active = [job for job in active if job.busy()]

        resolved_at = max([resolved_at] + [job.done_time() for job in waits])
        carried = second if serves_next else None
        if second is not None and not serves_next and second in active:
            active.remove(second)

    return max(CTU_PIXELS, resolved_at + 1)


def step(active, cycle):
    progress = False
    for job in active:
        if job.try_walk(cycle):
            progress = True
            break

    reserved = cycle < CTU_PIXELS and cycle % BEAT_CYCLES == 0
    if not reserved:
        for job in active:
            if job.try_issue(cycle):
                progress = True
                break
    return progress
