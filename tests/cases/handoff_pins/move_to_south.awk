# Copy of a LEF with every shape of one pin, given as pin=NAME, moved down onto the south edge

$1 == "PIN" && $2 == pin { inside = 1; found++ }
inside && $1 == "RECT" {
  height = $5 - $3
  $3 = 0
  $5 = height
  $0 = "        " $0
  moved++
}
inside && $1 == "END" && $2 == pin { inside = 0 }
{ print }

END {
  if (found != 1 || moved == 0) {
    print "move_to_south.awk: " found + 0 " pins named " pin ", " moved + 0 " shapes moved" > "/dev/stderr"
    exit 1
  }
}
