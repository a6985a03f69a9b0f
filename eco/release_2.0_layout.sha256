942b3f2e00558563046e184cbc6fb8f491baaf869d0055ad0a4e51669a855b20  6_final.def
9c0bfdc93540c22fa083d7835c69affafa333cceae047968c1885c8a17e01d79  6_final.v
