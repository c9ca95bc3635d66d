# Misses left by a repair pass, from its log's report after its own extraction
# Prints "no miss" or what is left, and fails when the report is missing.
# Clock nets over the clock resize's bound count as a miss only when the
# caller sets clock=1 (awk -v clock=1): the late kit's ECO does, the frozen
# tile's repair stage does not, so that its database stays as it was built.

/^eco: after repair, extracted/ {
    report = 1
    next
}

report && /^worst slack max / {
    setup = $4
    found++
}

report && /^worst slack min / {
    hold = $4
    found++
}

report && /^eco: after repair, clock nets over [0-9.]+ ps at register clock pins: [0-9]+$/ {
    clock_over = $NF
    found++
}

report && /^max (slew|capacitance)$/ {
    violators = violators " " $0
}

END {
    if (found != 3) {
        print "eco_left: no extracted slack report in " FILENAME > "/dev/stderr"
        exit 1
    }
    left = ""
    if (setup < 0) {
        left = left "setup " setup " ps "
    }
    if (hold < 0) {
        left = left "hold " hold " ps "
    }
    if (violators != "") {
        left = left "violators:" violators " "
    }
    if (clock && clock_over > 0) {
        left = left "clock slew on " clock_over " nets "
    }
    sub(/ $/, "", left)
    print (left == "" ? "no miss" : left)
}
