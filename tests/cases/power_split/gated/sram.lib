library (tiny_sram) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    cell (fakeram_256x64) {
        pin (clk) {
            direction : input;
            clock : true;
            internal_power () {
                rise_power (energy_template) {
                    index_1 ("0.01, 0.2");
                    values ("1.0, 1.0")
                }
                fall_power (energy_template) {
                    index_1 ("0.01, 0.2");
                    values ("1.0, 1.0")
                }
            }
        }
        pin (ce_in) {
            direction : input;
        }
    }
}
