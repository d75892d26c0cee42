# lines of a session's section, which the driver reads back; a session that stops
# still ends its section, with its FAIL line
proc line {text} {
  global section
  puts $section $text
  flush $section
}

proc finish {} {
  global section mode corner
  line "DONE $mode $corner"
  close $section
  exit 0
}

proc stop {text} {
  global mode corner
  line "FAIL $mode $corner session: $text"
  finish
}
