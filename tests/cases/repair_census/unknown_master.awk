# fails: masters without a LEF size:
# a hold cell whose master no LEF gives
/^COMPONENTS /, /^END COMPONENTS/ {
  if (!done && $1 == "-" && $2 ~ /^hold[0-9]+$/) {
    sub($3, "sg13g2_buf_0", $0)
    done = 1
  }
}
{ print }
