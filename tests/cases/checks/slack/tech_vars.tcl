set tech_setup_margin(place) 60
set tech_setup_margin(cts) 35
