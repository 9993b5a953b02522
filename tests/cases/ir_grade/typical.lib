library (typical) {
  time_unit : "1ps";
  nom_voltage : 0.70;
  nom_temperature : 25;
}
