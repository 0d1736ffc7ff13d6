# every delay of lane1_clk 25 ps later, as the driver of a clock port makes it in a model
/^    (pin|bus)\(/ { lane = index($0, "pin(\"lane1_clk\")") > 0 }
lane && /^ *cell_(rise|fall)\(/ { table = 1 }
lane && table && /"/ {
  head = substr($0, 1, index($0, "\""))
  rest = substr($0, index($0, "\"") + 1)
  out = ""
  while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
    out = out substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 25)
    rest = substr(rest, RSTART + RLENGTH)
  }
  print head out rest
  next
}
/^ *}/ { table = 0 }
{ print }
