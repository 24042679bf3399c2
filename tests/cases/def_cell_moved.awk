# One placed cell moved by four sites
# Moves the first logic cell of a DEF's COMPONENTS 0.216 um east, leaving
# fill and taps as they are, and prints the rest unchanged.
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && !moved && /\+ PLACED \(/ && !/FILLER|TAP/ {
    match($0, /PLACED \( -?[0-9]+ /)
    x = substr($0, RSTART + 9, RLENGTH - 10)
    $0 = substr($0, 1, RSTART + 8) (x + 216) substr($0, RSTART + RLENGTH - 1)
    moved = 1
    print "def_cell_moved: " $2 " moved from x " x " to " (x + 216) > "/dev/stderr"
}
{ print }
END { if (!moved) { print "def_cell_moved: no placed logic cell found" > "/dev/stderr"; exit 1 } }
