# fails: repair cells:
# every repair cell placed twice
/^COMPONENTS /, /^END COMPONENTS/ {
  if ($1 == "-" && $2 ~ /^(wire|load_slew|max_cap|fanout|rebuffer|split|clone|hold)[0-9]+$|^scan_port_split_[0-9]+$/) {
    copy = $0
    sub($2, $2 "000000", copy)
    print copy
  }
}
{ print }
