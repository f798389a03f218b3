# Mode A of a level with the sample clock's period and its setup uncertainty
# (3%) replaced, as in the speed probe; returns the constraints file to read
proc speed_grade_sdc {level period out} {
  if {$level eq "acq_chip"} {
    set sample_clock adc_dclk
    set expected_uncertainty 2
  } else {
    set sample_clock smp_clk
    set expected_uncertainty 1
  }
  set uncertainty [format %.3f [expr {0.03 * $period}]]
  set channel [open constraints/$level/clocks_mode_a.sdc]
  set text [read $channel]
  close $channel
  set periods [regsub -all "(create_clock -name $sample_clock -period) 12.5 " $text "\\1 $period " text]
  set setups [regsub -all {(set_clock_uncertainty -setup) 0.375 } $text "\\1 $uncertainty " text]
  if {$periods != 1 || $setups != $expected_uncertainty} {
    error "clocks_mode_a.sdc of $level: $periods periods and $setups setup uncertainties replaced"
  }
  file mkdir $out
  set clocks_sdc $out/clocks_mode_a.sdc
  set channel [open $clocks_sdc w]
  puts -nonewline $channel $text
  close $channel

  set channel [open constraints/$level/mode_a.sdc]
  set text [read $channel]
  close $channel
  set roots [regsub {set constraints \[file dirname \[info script\]\]} $text \
    "set constraints [file normalize constraints/$level]" text]
  set sources [regsub {source \$constraints/clocks_mode_a.sdc} $text \
    "source [file normalize $clocks_sdc]" text]
  if {$roots != 1 || $sources != 1} {
    error "mode_a.sdc of $level: the constraints folder or the clocks file not found"
  }
  set mode_sdc $out/mode_a.sdc
  set channel [open $mode_sdc w]
  puts -nonewline $channel $text
  close $channel
  return $mode_sdc
}
