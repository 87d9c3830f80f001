# NAME MAP
/^\*NAME_MAP/ {
  in_map = 1
}
in_map && /^\*[0-9]+ / {
  name[$1] = $2
}
/^\*(PORTS|D_NET)/ {
  in_map = 0
}

# NETS
# From the thousandth net on, the first one with a driver inside the slice is held back.
/^\*D_NET/ {
  nets++
  held = 0
  block = $0
  id = $2
  next
}
block != "" {
  block = block "\n" $0
  if ($1 == "*I" && $3 == "O") {
    driver = $2
    held = 1
  }
  if ($1 == "*END") {
    if (held && nets >= 1000 && !dropped) {
      dropped = 1
      split(driver, parts, ":")
      print name[id] " driven by " name[parts[1]] "/" parts[2] > "/dev/stderr"
    } else {
      print block
    }
    block = ""
  }
  next
}
{
  print
}
