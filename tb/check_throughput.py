# Throughput run report check

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import kerava_model as km

# Occasions within which every UE must be updated, by lane count
UPDATE_WINDOW = {1: 4, 2: 2, 3: 1, 4: 1}

PREFIX = "check_throughput: "

# Lines of the simulation log that carry the dump
DUMP_PREFIX = "dump: "


def say(message):
    print(PREFIX + message, flush=True)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def key_of(report):
    return field(report[0], 58, 2), field(report[0], 36, 16)


def read_dump(path, problems):
    dump = {"lanes": None, "taken": {}, "reports": [], "end": None}
    with open(path) as handle:
        lines = [(number, line[len(DUMP_PREFIX):].split()) for number, line in enumerate(handle, 1)
                 if line.startswith(DUMP_PREFIX)]
    for index, (number, words) in enumerate(lines):
        try:
            if not words:
                raise ValueError("empty")
            if dump["end"] is not None:
                raise ValueError("line after the end line")
            if words[0] == "lanes" and len(words) == 2 and index == 0:
                dump["lanes"] = int(words[1])
            elif words[0] == "occasion" and len(words) == 6 and words[2] == "due" and words[4] == "taken":
                dump["taken"][int(words[1])] = int(words[5]) - int(words[3])
            elif words[0] == "report" and len(words) == 8:
                if int(words[1]) != len(dump["reports"]):
                    raise ValueError("report %s out of sequence" % words[1])
                dump["reports"].append([int(word, 16) for word in words[3:]])
            elif words[0] == "end" and len(words) == 4 and words[2] == "errors":
                dump["end"] = (words[1], int(words[3]))
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            problems.append("%s line %d is not understood (%s): %s" % (path, number, error, " ".join(words)))
    if dump["lanes"] not in UPDATE_WINDOW:
        problems.append("%s gives no lane count from 1 to 4 on its first dump line" % path)
    if dump["end"] is None:
        problems.append("%s has no dump end line, so the run did not finish" % path)
    elif dump["end"][0] != "complete":
        problems.append("the run ended by its %s, so the later occasions are unchecked" % dump["end"][0])
    return dump


def scheduled_occasions(beats):
    occasions = []
    ues = {}
    position = 0
    for flags, data in beats:
        if position == 0 and data >> 60 == km.BLOCK:
            occasion = field(data, 38, 16)
            ues.setdefault(occasion, set()).add(field(data, 56, 2))
            if flags & km.SCHEDULE:
                occasions.append(occasion)
        position = 0 if flags & km.TLAST else position + 1
    return occasions, ues


def compare_reports(dump, beats, occasions, ues, problems):
    lanes = dump["lanes"]
    closed = [(ue, occasion) for occasion in occasions if occasion in dump["taken"] for ue in sorted(ues[occasion])]
    reported = [key_of(report) for report in dump["reports"]]
    if len(set(reported)) != len(reported):
        problems.append("a UE and occasion is reported twice: %s" % reported)
    for key in reported:
        if key not in closed:
            problems.append("report of UE %d occasion %d, which was not sent in full" % key)
    dropped = sorted(set(closed) - set(reported), key=closed.index)
    say("%d occasions taken in full, %d updates reported, %d without a report (UE/occasion): %s"
        % (len(dump["taken"]), len(reported), len(dropped), " ".join("%d/%d" % key for key in dropped) or "none"))

    # Run the model with the same updates dropped
    say("running the model at %d lanes" % lanes)
    model = km.Model(lanes, check_timing=False, check_order=False, dropped_updates=dropped)
    expected = {}
    order = []
    for report in model.run(beats):
        expected[key_of(report)] = report
        order.append(key_of(report))

    # Compare under the mask, which clears only the update cycle count
    matched = 0
    for index, (report, key) in enumerate(zip(dump["reports"], reported)):
        want = expected.get(key)
        if want is None:
            problems.append("report %d: the model gives no report for UE %d occasion %d" % ((index,) + key))
            continue
        differences = [beat for beat in range(km.REPORT_BEATS) if (report[beat] ^ want[beat]) & km.REPORT_MASK[beat]]
        if differences:
            for beat in differences:
                problems.append("report %d, UE %d occasion %d, beat %d is %016x, the model gives %016x"
                                % ((index,) + key + (beat, report[beat], want[beat])))
        else:
            matched += 1
            say("report %d: UE %d occasion %d matches the model" % ((index,) + key))
    in_order = [key for key in order if key in set(reported)]
    if in_order != reported:
        problems.append("reports leave in another order than the model's queue order")
    say("%d of %d reports match the model" % (matched, len(reported)))
    print("FIGURE dropped_updates %d" % len(dropped), flush=True)
    return reported, model.closed_together


# Occasions that one configuration packet closes together after a wait, below three lanes. The stimulus closes them
# on an idle array, so the first update starts at once and is never dropped, and the rest start one after another in
# least recent order until one waits past its deadline.
def check_least_recent(lanes, together, reported, problems):
    if lanes >= 3:
        return
    for waited, closed in together:
        if not waited:
            continue
        members = set(closed)
        names = " ".join("%d/%d" % key for key in closed)
        ran = [index for index, key in enumerate(reported) if key in members]
        if not ran:
            problems.append("no update ran of the occasions closed together (UE/occasion) %s" % names)
            continue

        # Rank the UEs by their last update before the group, UE 0 first out of reset
        recency = list(range(km.UES))
        for ue, _ in reported[:ran[0]]:
            recency.remove(ue)
            recency.append(ue)
        order = sorted((ue for ue, _ in closed), key=recency.index)
        started = [reported[index][0] for index in ran]
        say("closed together (UE/occasion) %s: updated %s, least recently updated first %s"
            % (names, ues_named(started), ues_named(order)))
        if started != order[:len(started)]:
            problems.append("closed together (UE/occasion) %s: updated %s, where least recent order gives %s"
                            % (names, ues_named(started), ues_named(order[:len(started)])))


def ues_named(ues):
    return ("UE " if len(ues) == 1 else "UEs ") + ", ".join(str(ue) for ue in ues)


def check_windows(dump, occasions, ues, reported, problems):
    window = UPDATE_WINDOW[dump["lanes"]]
    taken = [occasion for occasion in occasions if occasion in dump["taken"]]
    if len(taken) < window:
        problems.append("%d occasions taken in full, fewer than the window of %d" % (len(taken), window))
        return
    longest_gap = 0
    for ue in sorted(set().union(*ues.values())):
        updated = [occasion in taken and (ue, occasion) in reported for occasion in taken]
        gap = 0
        longest = 0
        for index, occasion in enumerate(taken):
            gap = 0 if updated[index] else gap + 1
            longest = max(longest, gap)
            if gap == window and window == 1:
                problems.append("UE %d has no report for occasion %d" % (ue, occasion))
            elif gap == window:
                problems.append("UE %d has no report for occasions %d to %d, %d in a row"
                                % (ue, taken[index - window + 1], occasion, window))
        longest_gap = max(longest_gap, longest)
        say("UE %d: updated in occasions %s, at most %d in a row without"
            % (ue, " ".join(str(occasion) for occasion, done in zip(taken, updated) if done) or "none", longest))
    print("FIGURE longest_unreported_occasions %d" % longest_gap, flush=True)
    say("every UE needs a report in every %d occasions in a row" % window)


def main():
    parser = argparse.ArgumentParser(description="Check the reports of a throughput run against the model.")
    parser.add_argument("log", help="simulation log, whose lines that begin with 'dump: ' are read")
    parser.add_argument("--case", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                       "cases", "throughput"),
                        help="the case without its suffix, throughput by default")
    arguments = parser.parse_args()

    problems = []
    say("reading %s" % arguments.log)
    dump = read_dump(arguments.log, problems)
    beats = km.read_stimulus(arguments.case + ".stim.hex")
    occasions, ues = scheduled_occasions(beats)
    if not occasions:
        problems.append("%s.stim.hex schedules no occasion" % arguments.case)
    if dump["lanes"] in UPDATE_WINDOW and occasions:
        if dump["end"] is not None:
            say("the testbench run ended as %s with %d errors" % dump["end"])
        reported, together = compare_reports(dump, beats, occasions, ues, problems)
        check_least_recent(dump["lanes"], together, reported, problems)
        check_windows(dump, occasions, ues, reported, problems)

    for problem in problems:
        say("FAIL: " + problem)
    say("PASS" if not problems else "FAIL, %d problems" % len(problems))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
