# the run record judges what each stage can break, and sign-off judges slack
switch $::env(STAGE) {
    floorplan {check_run {power_grid}}
    place {check_run {placement power_grid clocked}}
    cts {check_run {placement power_grid clocked}}
    route {check_run {placement routed route_violations antennas}}
    eco {check_run {placement routed route_violations antennas}}
    finish {check_run {}}
    leakage {check_run {placement routed route_violations antennas}}
    check {check_run {}}
    rev2_edit {check_run {placement}}
    rev2_join {check_run {}}
    rev2_route {check_run {}}
    rev2_finish {check_run {placement routed route_violations antennas}}
}
source flow/$::env(STAGE).tcl
