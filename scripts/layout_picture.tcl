foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply straps hide the cells at this size, so only signal layers, cells,
# macros and blockages are drawn.
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Misc/Instances/Names false}
  {Misc/Instances/Pins false}
  {Blockages/Placement true}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width $::env(WIDTH) {*}$arguments $::env(PNG)
