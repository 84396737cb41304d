# Each new pin of the lane and the released pin that it goes beside
set eco_pin_places {
  cfg_error     cfg_update
  cfg_error_ack cfg_ack
}
