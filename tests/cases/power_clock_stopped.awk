# Every clock tree buffer and every clock pin keeps its level through the window.
/^ *\(INSTANCE / {
    depth++
    scope[depth] = $2
    print
    next
}

/^ *\(NET$/ {
    depth++
    scope[depth] = ""
    print
    next
}

/^ *\)$/ {
    depth--
    print
    next
}

/\(TC [0-9]+\)\)$/ && (scope[depth - 1] ~ /^clkbuf_/ || $1 ~ /^\((CLK|GCLK|A_CLK|B_CLK)$/) {
    match($0, /^ */)
    print substr($0, 1, RLENGTH) $1 " (T0 " ($3 + $5) ") (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))"
    stopped++
    next
}

{ print }

END {
    if (stopped == 0) exit 1
}
