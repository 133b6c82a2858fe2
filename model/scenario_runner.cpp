#include <cstdio>
#include <fstream>
#include <sstream>

#include "scenario.hpp"

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s file.scn...\n", argv[0]);
    return 2;
  }
  int passed = 0, failed = 0;
  for (int i = 1; i < argc; ++i) {
    std::ifstream file(argv[i]);
    ficon::ScenarioResult result;
    if (!file) {
      result.detail = "cannot read the file";
    } else {
      std::stringstream text;
      text << file.rdbuf();
      ficon::Scenario scenario;
      result = scenario.run(text.str());
    }
    std::printf("%s %s: %s\n", result.passed ? "PASS" : "FAIL", argv[i], result.detail.c_str());
    (result.passed ? passed : failed)++;
  }
  std::printf("scenarios: %d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
