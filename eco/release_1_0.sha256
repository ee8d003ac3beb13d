11a06833f4bd8dded99f735900355ff69a7840c27a2c17ee32ee8f1ccfe52149  build/flow/signal_array/final.odb
