# eqcheck takes the kit's pad cells for black boxes, so that inputs held at a constant would not
# reach the core through them. In the job's copies each signal pad becomes the buffer that its
# Liberty function describes, and the bond pads and I/O fillers, which have no function, go.
$1 ~ /^(bondpad_70x70|sg13g2_Filler[0-9]+)$/ {
  skip = 1
}
skip {
  if ($0 ~ /\);/) {
    skip = 0
  }
  next
}
$1 == "sg13g2_IOPadIn" {
  kind = "in"
  sub(/sg13g2_IOPadIn/, "sg13g2_buf_1")
}
$1 ~ /^sg13g2_IOPadOut(4|16|30)mA$/ {
  kind = "out"
  sub(/sg13g2_IOPadOut(4|16|30)mA/, "sg13g2_buf_1")
}
kind == "in" {
  gsub(/\.p2c\(/, ".X(")
  gsub(/\.pad\(/, ".A(")
}
kind == "out" {
  gsub(/\.c2p\(/, ".A(")
  gsub(/\.pad\(/, ".X(")
}
/\);/ {
  kind = ""
}
{
  print
}
