# Drop the pin group of upd_valid2 from a timing model
/^    pin("upd_valid2") {$/,/^    }$/d
