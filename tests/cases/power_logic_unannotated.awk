# Scopes of the unnamed logic cells are left out, so their pins get no activity.
skip == 0 && /^ *\(INSTANCE _[0-9]+_$/ {
    skip = 1
    dropped++
    next
}

skip > 0 {
    if ($0 ~ /^ *\((INSTANCE |NET$)/) skip++
    else if ($0 ~ /^ *\)$/) skip--
    next
}

{ print }

END {
    if (dropped == 0) exit 1
}
