# Drop every arc of res_valid from a timing model
/pin("res_valid")/,/^    }$/{
  /^      timing() {$/,/^      }$/d
}
