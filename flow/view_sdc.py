#!/usr/bin/env python3
import argparse
import re
import tkinter
from pathlib import Path

HELPER = "/opt/signoff/sdc.tcl"

# Object queries return their own text, which the commands then print as it stands. A bus index
# such as scan_in[$chain] reaches unknown as a number, and stays an index.
STUBS = r"""
set written {}
array set query {}
proc word {text} {
  if {[info exists ::query($text)]} { return $text }
  if {$text eq "" || [regexp {[][\s{}"\\;$]} $text] || [string index $text 0] eq "#"} { return "{$text}" }
  return $text
}
proc names {arg} {
  if {[catch {llength $arg} count] || $count < 2} { return [word $arg] }
  foreach name $arg { if {[regexp {[\s{}"\\;$]} $name]} { return [word $arg] } }
  return "{[join $arg]}"
}
proc query {command args} {
  set text "\[[join [concat $command [lmap arg $args { names $arg }]]]\]"
  set ::query($text) 1
  return $text
}
proc command {name args} {
  lappend ::written [join [concat $name [lmap arg $args { word $arg }]]]
  return
}
foreach name {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  interp alias {} $name {} query $name
}
foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
              set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_load set_input_transition
              set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
              set_multicycle_path set_disable_timing set_max_transition set_max_fanout set_max_capacitance
              set_clock_gating_check set_sense set_units} {
  interp alias {} $name {} command $name
}
proc unknown {name args} {
  if {[string is integer -strict $name] && ![llength $args]} { return "\[$name\]" }
  error "the constraints call $name, which a plain SDC can't hold"
}
proc at_mean_arrival {clock} {
  if {![llength $::answers]} { error "no recorded answer for at_mean_arrival $clock" }
  set ::answers [lassign $::answers answer]
  lassign $answer recorded pin
  if {$recorded ne $clock} { error "at_mean_arrival $clock, but the session recorded $recorded" }
  if {$pin eq ""} { return [list -clock $clock] }
  return [list -clock $clock -reference_pin [query get_pins $pin]]
}
"""


# top-level commands with their first line, and comments and blank lines as they stand
def commands(text):
    pending = []
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            yield number, line, False
            continue
        if not pending:
            start = number
        pending.append(line)
        joined = "\n".join(pending)
        if str(tcl.call("info", "complete", joined)) == "1":
            yield start, joined, True
            pending = []
    if pending:
        raise SystemExit(f"line {start}: command not complete at the end of the file")


parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("references", help="the session's answers of at_mean_arrival, one a line: clock, tab, pin")
parser.add_argument("--corner", required=True, help="the one corner that the session loaded")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

tcl = tkinter.Tcl()
tcl.eval(STUBS)
answers = [line.split("\t") for line in Path(args.references).read_text().splitlines()]
if any(len(answer) != 2 for answer in answers):
    raise SystemExit(f"{args.references}: unparsed line")
tcl.call("set", "answers", tuple(tuple(answer) for answer in answers))

out = [f"# written by flow/view_sdc.py from {args.sdc} for corner {args.corner}, "
       f"with the reference pins of the final layout at {args.corner} alone"]
blank = False
for number, text, is_command in commands(Path(args.sdc).read_text()):
    if not is_command:
        if not text.strip():
            if out and not blank:
                out.append("")
            blank = True
        else:
            out.append(text)
            blank = False
        continue
    if re.fullmatch(r"source\s+" + re.escape(HELPER), text.strip()):
        continue
    try:
        tcl.eval("set written {}")
        tcl.eval(text)
        written = tcl.splitlist(tcl.eval("set written"))
    except tkinter.TclError as error:
        raise SystemExit(f"{args.sdc}:{number}: {error}")
    out.extend(written)
    if written:
        blank = False

if tcl.eval("llength $answers") != "0":
    raise SystemExit(f"{args.references}: more answers than calls of at_mean_arrival")

# comments of the dropped variables stand alone; they go with their blank line
text = "\n".join(out).strip() + "\n"
text = re.sub(r"\n\n(?:#[^\n]*\n)+(?=\n)", "\n", text)
Path(args.output).write_text(text)
